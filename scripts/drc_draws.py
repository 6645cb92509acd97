#!/usr/bin/env python3
# Sign-off DRC draws chosen by the windows they add
#
# Each seed's draw is started as
#     signoff run CONFIG --only drc --seed N -j J --out OUT/signoff-drc-N
# A draw cuts its windows from the GDS in its first minutes, before most of its deck runs. Once all of
# them are cut, the draw is screened: the windows that it adds to the union of the finished draws and
# of the draws still running are counted. A draw that adds fewer than the threshold is stopped and its
# folder removed; a stopped draw counts for nothing. The others run to their end while fewer than
# --running draws are kept; past that, a draw that meets the threshold is stopped too and waits, with
# its windows, until a draw ends, when the waiting seed that adds most is started again and kept at
# once if it still meets the threshold. Only a finished draw whose drc check passed with no judged
# violation joins the union. Draws started by an earlier run of this script can be adopted (--adopt):
# they are followed by their process and their report.
#
# The threshold is the given quantile of what the last screened draws that were not kept would add to the
# present union,
# and at least 1 (a fixed start value until five draws were screened). No draw starts once the union with the running draws reaches the target.
# Every decision is appended to a CSV file.
#
# With --want, only the listed windows count: the union, what a draw adds and the target are taken over
# them alone (for instance the windows that an ECO changed, from scripts/gds_change_windows.py --write).

import argparse
import csv
import glob
import os
import shutil
import signal
import subprocess
import sys
import time

import drc_coverage as coverage


def windows_of(folder, die, columns, rows, tolerance):
    cells = set()
    for path in glob.glob(os.path.join(folder, "drc", "window*.gds")):
        cells.add(coverage.place_window(path, die, columns, rows, tolerance))
    return cells


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description="Sign-off DRC draws chosen by the windows they add")
    parser.add_argument("--config", default="signoff/hsinchu_reg.toml")
    parser.add_argument("--def", dest="def_path", default="build/hsinchu_reg/final.def")
    parser.add_argument("--gds", default="build/hsinchu_reg/final.gds",
                        help="checked unchanged (size and time) while the draws run")
    parser.add_argument("--macro", default="fakeram_256x128")
    parser.add_argument("--lef", default="/opt/orfs/flow/platforms/asap7/lef/fakeram_256x128.lef")
    parser.add_argument("--done", nargs="*", default=[], help="folders of finished draws to start the union")
    parser.add_argument("--out", default="build", help="folder that receives signoff-drc-N")
    parser.add_argument("--first-seed", type=int, required=True)
    parser.add_argument("--last-seed", type=int, default=10000)
    parser.add_argument("--target", type=int, default=567, help="windows in the union to aim at")
    parser.add_argument("--want", help="file of the windows that count, one 'column row' a line")
    parser.add_argument("--windows", type=int, default=126, help="windows that one draw cuts")
    parser.add_argument("--columns", type=int, default=30)
    parser.add_argument("--rows", type=int, default=21)
    parser.add_argument("--tolerance", type=float, default=1.2)
    parser.add_argument("--jobs", type=int, default=3, help="-j of each draw")
    parser.add_argument("--running", type=int, default=4, help="kept draws running at once")
    parser.add_argument("--screens", type=int, default=6, help="most draws being screened at once")
    parser.add_argument("--cores", type=int, default=15,
                        help="screens are limited to the cores that the kept draws leave, and at least two")
    parser.add_argument("--quantile", type=float, default=0.85)
    parser.add_argument("--history", type=int, default=20, help="screened draws the threshold looks back on")
    parser.add_argument("--start-threshold", type=int, default=7,
                        help="threshold until five draws have been screened")
    parser.add_argument("--screen-minutes", type=float, default=10.0,
                        help="a draw that has not cut its windows by then is stopped and logged")
    parser.add_argument("--log", required=True, help="CSV file the decisions are appended to")
    parser.add_argument("--adopt", nargs="*", type=int, default=[],
                        help="seeds of kept draws still running from an earlier run of this script")
    parser.add_argument("--adopt-screens", nargs="*", type=int, default=[],
                        help="seeds of draws being screened by an earlier run of this script")
    parser.add_argument("--waiting", type=int, default=6, help="most seeds waiting for a free place")
    parser.add_argument("--screen-first", nargs="*", type=int, default=[],
                        help="seeds to screen before --first-seed, such as those an earlier run left waiting")
    args = parser.parse_args()

    try:
        die, places = coverage.read_die_and_macros(args.def_path, args.macro)
    except (coverage.Unreadable, OSError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    want = None
    if args.want:
        want = set()
        try:
            for number, line in enumerate(open(args.want), 1):
                words = line.split()
                if len(words) != 2 or not all(word.isdigit() for word in words):
                    raise ValueError(f"line {number} is not 'column row': {line.strip()!r}")
                column, row = int(words[0]), int(words[1])
                if column >= args.columns or row >= args.rows:
                    raise ValueError(f"line {number}: window ({column}, {row}) lies outside the grid")
                want.add((column, row))
        except (OSError, ValueError) as error:
            print(f"FAIL {args.want}: {error}", file=sys.stderr)
            return 1
        if not want:
            print(f"FAIL {args.want}: no window listed", file=sys.stderr)
            return 1
        if args.target > len(want):
            print(f"FAIL --target {args.target} is more than the {len(want)} windows of {args.want}",
                  file=sys.stderr)
            return 1

    def counted(cells):
        return cells & want if want is not None else cells

    gds_stamp = os.stat(args.gds)
    gds_stamp = (gds_stamp.st_size, gds_stamp.st_mtime_ns)

    union = set()
    for folder in args.done:
        try:
            status, judged, _, _ = coverage.read_report(folder)
            cells = windows_of(folder, die, args.columns, args.rows, args.tolerance)
        except (coverage.Unreadable, OSError) as error:
            print(f"FAIL {error}", file=sys.stderr)
            return 1
        if status != "pass" or judged:
            print(f"FAIL {folder}: drc {status} with {judged} judged violations", file=sys.stderr)
            return 1
        union |= counted(cells)
    print(f"union of {len(args.done)} finished draws: {len(union)} windows"
          + (f" of the {len(want)} wanted" if want is not None else ""), flush=True)

    new_log = not os.path.exists(args.log)
    log_file = open(args.log, "a", newline="")
    log = csv.writer(log_file)
    if new_log:
        log.writerow(["time_utc", "seed", "event", "windows", "new", "threshold", "union", "union_with_running"])

    def record(seed, event, windows="", new="", threshold="", running=None):
        projected = len(union | set().union(*running.values())) if running else len(union)
        log.writerow([time.strftime("%Y-%m-%dT%H:%M:%SZ", time.gmtime()), seed, event, windows, new,
                      threshold, len(union), projected])
        log_file.flush()
        print(f"{time.strftime('%H:%M:%S')} seed {seed}: {event} windows={windows} new={new} "
              f"threshold={threshold} union={len(union)} with running={projected}", flush=True)

    class Draw:
        """One signoff run, started here or adopted from an earlier run of this script"""

        def __init__(self, seed, pid=None):
            self.seed = seed
            self.folder = os.path.join(args.out, f"signoff-drc-{seed}")
            self.start = time.time()
            self.windows = None
            if pid is None:
                # a stopped draw's folder may still hold what its last jobs wrote; signoff refuses such a folder
                shutil.rmtree(self.folder, ignore_errors=True)
                command = ["signoff", "run", args.config, "--only", "drc", "--seed", str(seed),
                           "-j", str(args.jobs), "--out", self.folder]
                output = open(f"{self.folder}.log", "w")
                self.process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT,
                                                start_new_session=True)
                self.pid = self.process.pid
            else:
                self.process = None
                self.pid = pid

        def running(self):
            if self.process is not None:
                return self.process.poll() is None
            try:
                os.kill(self.pid, 0)
            except ProcessLookupError:
                return False
            return not open(f"/proc/{self.pid}/stat").read().split(")")[-1].split()[0] == "Z"

        def exit_note(self):
            if self.process is not None:
                return self.process.returncode == 0, f"exit={self.process.returncode}"
            # an adopted run's exit status is not known here: its last line must be the verdict of --only
            try:
                lines = [line for line in open(f"{self.folder}.log") if line.strip()]
            except OSError:
                return False, "no log"
            last = lines[-1].strip() if lines else ""
            return last.startswith("SIGNOFF PARTIAL"), f"last line '{last}'"

        def stop(self):
            try:
                os.killpg(self.pid, signal.SIGTERM)
            except ProcessLookupError:
                return
            for _ in range(60):
                if not self.running():
                    break
                time.sleep(1)
            # end the group's last jobs too, which outlive the run itself
            try:
                os.killpg(self.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass
            if self.process is not None:
                self.process.wait()

    def find_run(seed):
        folder = os.path.join(args.out, f"signoff-drc-{seed}")
        for entry in os.listdir("/proc"):
            if not entry.isdigit():
                continue
            try:
                words = open(f"/proc/{entry}/cmdline", "rb").read().split(b"\0")
            except OSError:
                continue
            words = [word.decode(errors="replace") for word in words]
            try:
                leader = os.getpgid(int(entry)) == int(entry)
            except OSError:
                continue
            if "run" in words and "--seed" in words and "--out" in words and leader:
                if words[words.index("--seed") + 1] == str(seed) and words[words.index("--out") + 1] == folder:
                    return int(entry)
        return None

    screening = {}   # seed -> Draw
    kept = {}        # seed -> Draw
    waiting = {}     # seed -> windows of a draw that met the threshold while every place was taken
    history = []     # (seed, windows) of screened draws
    taken = set()    # seeds kept or adopted, left out of the threshold
    next_seed = args.first_seed
    first_queue = list(args.screen_first)
    failures = 0

    def running_windows():
        return set().union(*(draw.windows for draw in kept.values()))

    def record(seed, event, windows="", new="", threshold=""):
        projected = len(union | running_windows())
        log.writerow([time.strftime("%Y-%m-%dT%H:%M:%SZ", time.gmtime()), seed, event, windows, new,
                      threshold, len(union), projected])
        log_file.flush()
        print(f"{time.strftime('%H:%M:%S')} seed {seed}: {event} windows={windows} new={new} "
              f"threshold={threshold} union={len(union)} with running={projected}", flush=True)

    def threshold_now(present):
        if len(history) <= 5:
            return max(1, args.start_threshold)
        recent = [len(cells - present) for seed, cells in history if seed not in taken][-args.history:]
        if not recent:
            return max(1, args.start_threshold)
        return max(1, quantile(recent, args.quantile))

    def stop_all(*_):
        for seed, draw in list(screening.items()) + list(kept.items()):
            draw.stop()
            record(seed, "stopped with the scheduler")
        sys.exit(3)

    signal.signal(signal.SIGTERM, stop_all)
    signal.signal(signal.SIGINT, stop_all)

    for seed in args.adopt:
        pid = find_run(seed)
        draw = Draw(seed, pid) if pid else None
        try:
            cells = windows_of(os.path.join(args.out, f"signoff-drc-{seed}"), die, args.columns, args.rows,
                               args.tolerance)
        except coverage.Unreadable as error:
            cells = set()
            print(f"  seed {seed}: {error}", flush=True)
        if draw is None and len(cells) == args.windows:
            # the draw may have ended since it was named; a finished pass joins the union as --done would
            folder = os.path.join(args.out, f"signoff-drc-{seed}")
            try:
                status, judged, _, _ = coverage.read_report(folder)
            except (coverage.Unreadable, OSError) as error:
                status, judged = f"unreadable ({error})", None
            if status == "pass" and judged == 0:
                union |= counted(cells)
                record(seed, "finished pass before it was adopted", len(cells))
                continue
        if draw is None or len(cells) != args.windows:
            print(f"FAIL seed {seed}: no running draw with {args.windows} windows to adopt", file=sys.stderr)
            stop_all()
        draw.windows = counted(cells)
        kept[seed] = draw
        taken.add(seed)
        record(seed, "adopted", len(cells))

    for seed in args.adopt_screens:
        pid = find_run(seed)
        if pid is None:
            print(f"FAIL seed {seed}: no running draw to adopt", file=sys.stderr)
            stop_all()
        screening[seed] = Draw(seed, pid)
        record(seed, "adopted while screened")

    while True:
        stamp = os.stat(args.gds)
        if (stamp.st_size, stamp.st_mtime_ns) != gds_stamp:
            print(f"FAIL {args.gds} changed while the draws ran", file=sys.stderr)
            stop_all()

        # finished kept draws
        for seed in list(kept):
            draw = kept[seed]
            if draw.running():
                continue
            del kept[seed]
            try:
                status, judged, stock, rules = coverage.read_report(draw.folder)
            except coverage.Unreadable as error:
                status, judged = f"unreadable ({error})", None
            ended_well, note = draw.exit_note()
            if status == "pass" and judged == 0 and ended_well:
                union |= draw.windows
                record(seed, "finished pass", len(draw.windows))
                # the coverage reads drc/ and report.json only
                for part in ("layout", "routing"):
                    shutil.rmtree(os.path.join(draw.folder, part), ignore_errors=True)
            else:
                failures += 1
                record(seed, f"finished {status} judged={judged} {note}", len(draw.windows))

        # a free place goes to the waiting seed that adds most, if it still meets the threshold
        while len(kept) < args.running and waiting and len(union | running_windows()) < args.target:
            present = union | running_windows()
            threshold = threshold_now(present)
            seed = max(waiting, key=lambda key: len(waiting[key] - present))
            cells = waiting.pop(seed)
            new = len(cells - present)
            if new >= threshold:
                draw = Draw(seed)
                draw.windows = cells
                kept[seed] = draw
                taken.add(seed)
                record(seed, "started again and kept", len(cells), new, threshold)
            else:
                record(seed, "no longer waiting", len(cells), new, threshold)

        # screened draws whose windows are cut
        for seed in list(screening):
            draw = screening[seed]
            files = glob.glob(os.path.join(draw.folder, "drc", "window*.gds"))
            if not draw.running():
                del screening[seed]
                failures += 1
                record(seed, f"ended while screened, {draw.exit_note()[1]}", len(files))
                continue
            if time.time() - draw.start > 60 * args.screen_minutes:
                draw.stop()
                del screening[seed]
                failures += 1
                record(seed, f"no windows after {args.screen_minutes} minutes, stopped", len(files))
                shutil.rmtree(draw.folder, ignore_errors=True)
                continue
            if len(files) < args.windows or time.time() - max(os.path.getmtime(p) for p in files) < 20:
                continue
            try:
                cells = windows_of(draw.folder, die, args.columns, args.rows, args.tolerance)
            except coverage.Unreadable as error:
                print(f"  seed {seed}: not yet readable ({error})", flush=True)
                continue
            del screening[seed]
            if len(cells) != args.windows:
                failures += 1
                draw.stop()
                record(seed, f"{len(cells)} distinct windows, stopped", len(cells))
                continue
            cells = counted(cells)
            present = union | running_windows()
            new = len(cells - present)
            history.append((seed, cells))
            threshold = threshold_now(present)
            if new >= threshold and len(kept) < args.running:
                draw.windows = cells
                kept[seed] = draw
                taken.add(seed)
                record(seed, "kept", len(cells), new, threshold)
            else:
                draw.stop()
                shutil.rmtree(draw.folder, ignore_errors=True)
                if new >= threshold:
                    waiting[seed] = cells
                    record(seed, "stopped, waiting for a place", len(cells), new, threshold)
                else:
                    record(seed, "stopped", len(cells), new, threshold)

        projected = len(union | running_windows())
        if projected >= args.target or next_seed > args.last_seed or failures > 3:
            if not screening and not kept:
                break
        else:
            screens = min(args.screens, max(2, args.cores - args.jobs * len(kept)))
            while len(screening) < screens and len(waiting) < args.waiting and \
                    (first_queue or next_seed <= args.last_seed):
                if first_queue:
                    seed = first_queue.pop(0)
                else:
                    seed = next_seed
                    next_seed += 1
                screening[seed] = Draw(seed)
                record(seed, "started")
        time.sleep(15)

    total = len(want) if want is not None else args.columns * args.rows
    print(f"union {len(union)} of {total} {'wanted ' if want is not None else ''}windows; "
          f"{failures} draws failed or could not be screened", flush=True)
    return 0 if failures == 0 and len(union) >= args.target else 1


if __name__ == "__main__":
    sys.exit(main())
