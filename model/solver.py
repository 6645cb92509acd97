# Reduction and solver model

import sys

WORD_COUNT = 27
SUM_BITS = 42
NORMAL_BITS = 30
ACCUMULATOR_BITS = 66
RECIPROCAL_BITS = 53
L_FRACTION = 23
DELTA_FRACTION = 16
SCALE_BASE_L = 31
SCALE_BASE_DELTA = 38
MAC_LATENCY = 5
RECIPROCAL_LATENCY = 13
SCRATCH = 27

# acc_valid in cycle 0, first program slot in cycle 24
REDUCE_CYCLES = 24
# pose read slot to the solve_done pulse
UPDATE_CYCLES = 3

# upper triangle pairs in accumulator order
PAIRS = [(i, j) for i in range(6) for j in range(i, 6)]
PAIR_INDEX = {pair: index for index, pair in enumerate(PAIRS)}


def matrix_address(i, j):
    if i > j:
        i, j = j, i
    return PAIR_INDEX[(i, j)]


def vector_address(i):
    return 21 + i


def scratch_address(k):
    return SCRATCH + k


def saturate32(value):
    if value > (1 << 31) - 1:
        return (1 << 31) - 1, True
    if value < -(1 << 31):
        return -(1 << 31), True
    return value, False


def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def round_shift(value, shift):
    # round half up
    return (value + ((1 << shift) >> 1)) >> shift


# Reduction

def normalize(sums):
    sums = [int(value) for value in sums]
    if len(sums) != WORD_COUNT:
        raise ValueError("normalize takes 27 sums")
    magnitude = 0
    for value in sums:
        magnitude |= value ^ (value >> (SUM_BITS + 1))
    shift = max(0, magnitude.bit_length() - NORMAL_BITS)
    words = []
    saturated = False
    for value in sums:
        word, clipped = saturate32(value >> shift)
        words.append(word)
        saturated |= clipped
    return words, shift, saturated


# Reciprocal

def reciprocal(pivot):
    # pivots at or below zero are replaced by 1; such a solve is skipped anyway
    value = pivot if pivot > 0 else 1
    leading = 32 - value.bit_length()
    mantissa = value << (leading - 1)
    return (1 << RECIPROCAL_BITS) // mantissa, leading


def reciprocal_digits(mantissa):
    # radix-4 restoring division, two quotient bits a cycle
    remainder = 1 << 29
    quotient = 0
    for _ in range(12):
        remainder <<= 2
        digit = 0
        for candidate in (3, 2, 1):
            if candidate * mantissa <= remainder:
                digit = candidate
                break
        remainder -= digit * mantissa
        quotient = (quotient << 2) | digit
    return quotient


# Program

class Operation:
    def __init__(self, name, terms, mode, bank, dest, recip=False, unit=None):
        self.name = name
        self.terms = terms
        self.mode = mode
        self.bank = bank
        self.dest = dest
        self.recip = recip
        self.unit = unit
        self.start = None


# b operand sources
SOURCE_FILE = 0
SOURCE_BANK = 1
SOURCE_ONE = 2

# shift modes
MODE_L = 0
MODE_DELTA = 1
MODE_SCALE_L = 2
MODE_SCALE_DELTA = 3


def _dot(name, first, negate_first, products, mode, dest, recip=False, unit=None):
    terms = [(first, SOURCE_ONE, 0, negate_first)]
    for a_address, b_address in products:
        terms.append((a_address, SOURCE_FILE, b_address, True))
    return Operation(name, terms, mode, None, dest, recip, unit)


def _scale(name, source, column, mode, dest):
    return Operation(name, [(source, SOURCE_BANK, column, False)], mode, column, dest)


def build_operations():
    operations = []

    # column 0
    operations.append(_dot("D0", matrix_address(0, 0), False, [], MODE_L,
                           matrix_address(0, 0), recip=True, unit=0))
    operations.append(_dot("E1_0", matrix_address(1, 0), False, [], MODE_L,
                           scratch_address(0)))
    operations.append(_dot("E6_0", vector_address(0), True, [], MODE_DELTA,
                           vector_address(0)))

    for j in range(1, 6):
        # scale column j-1 by its reciprocal
        operations.append(_scale("L%d_%d" % (j, j - 1), scratch_address(j - 1), j - 1,
                                 MODE_SCALE_L, matrix_address(j, j - 1)))
        for i in range(j + 1, 6):
            operations.append(_scale("L%d_%d" % (i, j - 1), matrix_address(i, j - 1), j - 1,
                                     MODE_SCALE_L, matrix_address(i, j - 1)))
        operations.append(_scale("Y%d" % (j - 1), vector_address(j - 1), j - 1,
                                 MODE_SCALE_DELTA, vector_address(j - 1)))

        # rebuild row j of E = L D
        for k in range(j - 1):
            operations.append(Operation("S%d_%d" % (j, k),
                                        [(matrix_address(j, k), SOURCE_FILE,
                                          matrix_address(k, k), False)],
                                        MODE_L, None, scratch_address(k)))

        # pivot
        products = [(matrix_address(j, k), scratch_address(k)) for k in range(j)]
        operations.append(_dot("D%d" % j, matrix_address(j, j), False, products, MODE_L,
                               matrix_address(j, j), recip=True, unit=0))

        # column j of E
        for i in range(j + 1, 6):
            products = [(matrix_address(i, k), scratch_address(k)) for k in range(j)]
            dest = scratch_address(j) if i == j + 1 else matrix_address(i, j)
            operations.append(_dot("E%d_%d" % (i, j), matrix_address(i, j), False, products,
                                   MODE_L, dest))
        products = [(vector_address(k), scratch_address(k)) for k in range(j)]
        operations.append(_dot("E6_%d" % j, vector_address(j), True, products, MODE_DELTA,
                               vector_address(j)))

    operations.append(_scale("Y5", vector_address(5), 5, MODE_SCALE_DELTA, vector_address(5)))

    # back substitution
    for i in range(4, -1, -1):
        products = [(matrix_address(k, i), vector_address(k)) for k in range(5, i, -1)]
        operations.append(_dot("X%d" % i, vector_address(i), False, products, MODE_L,
                               vector_address(i)))
    return operations


def schedule(operations):
    ready = [0] * 32
    written = [-1] * 32
    last_read = [-1] * 32
    bank_ready = [None] * 6
    busy = [set(), set()]
    last_recip = None

    for operation in operations:
        count = len(operation.terms)
        units = [operation.unit] if operation.unit is not None else [1, 0]
        best = None
        for unit in units:
            start = 0
            while True:
                ok = True
                for k, (a_address, source, b_address, _) in enumerate(operation.terms):
                    cycle = start + k
                    need = ready[a_address]
                    if source == SOURCE_FILE:
                        need = max(need, ready[b_address])
                    if source == SOURCE_BANK:
                        need = max(need, bank_ready[b_address])
                    if cycle < need or cycle in busy[unit]:
                        ok = False
                        break
                write = start + count - 1 + MAC_LATENCY - 1
                if write < last_read[operation.dest] or write <= written[operation.dest]:
                    ok = False
                if ok:
                    break
                start += 1
            if best is None or start + count < best[0] + len(operation.terms):
                best = (start, unit)
        start, unit = best
        operation.start = start
        operation.unit = unit
        for k, (a_address, source, b_address, _) in enumerate(operation.terms):
            busy[unit].add(start + k)
            last_read[a_address] = max(last_read[a_address], start + k)
            if source == SOURCE_FILE:
                last_read[b_address] = max(last_read[b_address], start + k)
        write = start + count - 1 + MAC_LATENCY - 1
        written[operation.dest] = write
        ready[operation.dest] = write + 1
        last_read[operation.dest] = -1
        if operation.recip:
            if last_recip is not None and write < last_recip + RECIPROCAL_LATENCY + 1:
                raise RuntimeError("reciprocal unit overrun")
            last_recip = write
            column = int(operation.name[1:])
            bank_ready[column] = write + RECIPROCAL_LATENCY + 1
    pose_read = max(ready)
    return pose_read


def build_program():
    operations = build_operations()
    pose_read = schedule(operations)
    slots = [[None, None] for _ in range(pose_read + 1)]
    for operation in operations:
        last = len(operation.terms) - 1
        for k, term in enumerate(operation.terms):
            slots[operation.start + k][operation.unit] = (operation, k == 0, k == last, term)
    return operations, slots, pose_read


OPERATIONS, PROGRAM, POSE_READ = build_program()
PROGRAM_LENGTH = POSE_READ + 1


def _shift(mode, leading):
    if mode == MODE_L:
        return L_FRACTION
    if mode == MODE_DELTA:
        return DELTA_FRACTION
    if mode == MODE_SCALE_L:
        return SCALE_BASE_L - leading
    return SCALE_BASE_DELTA - leading


def _run(words, pivot_shift):
    # cycle model of the file, both multiply-add units and the reciprocal unit
    file = list(words) + [0] * 5
    bank = [(0, 0)] * 6
    accumulators = [0, 0]
    pending = []
    pivots = [0] * 6
    diagonal = 0
    failed = False
    saturated = False
    column = 0
    recip_events = []
    for cycle in range(PROGRAM_LENGTH):
        for unit in (0, 1):
            slot = PROGRAM[cycle][unit]
            if slot is None:
                continue
            operation, first, last, (a_address, source, b_address, negate) = slot
            a_value = file[a_address]
            leading = bank[operation.bank][1] if operation.bank is not None else 0
            shift = _shift(operation.mode, leading)
            if source == SOURCE_FILE:
                b_value = file[b_address]
            elif source == SOURCE_BANK:
                b_value = bank[b_address][0]
            else:
                b_value = 1 << shift
            if first and operation.recip:
                diagonal = a_value
            product = a_value * b_value
            if negate:
                product = -product
            if first:
                accumulators[unit] = (1 << shift) >> 1
            accumulators[unit] += product
            if last:
                value, clipped = saturate32(accumulators[unit] >> shift)
                pending.append((cycle + MAC_LATENCY - 1, operation.dest, value, clipped,
                                operation.recip, diagonal))
        # writes land at the end of their cycle
        for entry in [entry for entry in pending if entry[0] == cycle]:
            pending.remove(entry)
            _, dest, value, clipped, recip, captured = entry
            file[dest] = value
            saturated |= clipped
            if recip:
                threshold = captured >> pivot_shift
                if value <= 0 or value < threshold:
                    failed = True
                pivots[column] = value
                recip_events.append((cycle + RECIPROCAL_LATENCY, column, reciprocal(value)))
                column += 1
        for entry in [entry for entry in recip_events if entry[0] == cycle]:
            recip_events.remove(entry)
            bank[entry[1]] = entry[2]
    if pending or recip_events:
        raise RuntimeError("program ends with work in flight")
    delta = [file[vector_address(k)] for k in range(6)]
    return delta, pivots, failed, saturated


def _reference(words, pivot_shift):
    # the same operations in program order, without timing
    file = list(words) + [0] * 5
    bank = [(0, 0)] * 6
    column = 0
    for operation in OPERATIONS:
        leading = bank[operation.bank][1] if operation.bank is not None else 0
        shift = _shift(operation.mode, leading)
        total = (1 << shift) >> 1
        for a_address, source, b_address, negate in operation.terms:
            if source == SOURCE_FILE:
                b_value = file[b_address]
            elif source == SOURCE_BANK:
                b_value = bank[b_address][0]
            else:
                b_value = 1 << shift
            product = file[a_address] * b_value
            total += -product if negate else product
        value, _ = saturate32(total >> shift)
        file[operation.dest] = value
        if operation.recip:
            bank[column] = reciprocal(value)
            column += 1
    return [file[vector_address(k)] for k in range(6)]


def solve(words, pivot_shift, clamp_shift, clamp_roll, check=True):
    words = [wrap32(int(value)) for value in words]
    if len(words) != WORD_COUNT:
        raise ValueError("solve takes 27 words")
    raw, pivots, failed, saturated = _run(words, pivot_shift)
    if check and raw != _reference(words, pivot_shift):
        raise RuntimeError("program timing hazard")
    skipped = failed or saturated
    delta = [0] * 6
    clamped = False
    if not skipped:
        for k in range(6):
            limit = (clamp_roll if k == 2 else clamp_shift) & 0xFFFFFFFF
            value = raw[k]
            if value > limit:
                value = limit
                clamped = True
            elif value < -limit:
                value = -limit
                clamped = True
            delta[k] = value
    return dict(delta=delta, raw=raw, skipped=skipped, clamped=clamped, d=pivots,
                pivot_failed=failed, overflow=saturated, cycles=REDUCE_CYCLES + POSE_READ + UPDATE_CYCLES)


def update_pose(pose, result):
    if result["skipped"]:
        return list(pose)
    return [saturate32(wrap32(position) + change)[0]
            for position, change in zip(pose, result["delta"])]


def cycle_table():
    # cycle counts from acc_valid (cycle 0) to solve_done
    reciprocal_ready = max(operation.start + len(operation.terms) - 1 + MAC_LATENCY
                           + RECIPROCAL_LATENCY for operation in OPERATIONS if operation.recip)
    return dict(reduction=REDUCE_CYCLES, factorization=reciprocal_ready,
                substitution=POSE_READ + 1 - reciprocal_ready, update=UPDATE_CYCLES - 1,
                total=REDUCE_CYCLES + POSE_READ + UPDATE_CYCLES)


# Program ROM text for the solver sequencer

def _field(slot, unit):
    if slot is None:
        return 0
    operation, first, last, (a_address, source, b_address, negate) = slot
    word = 1
    word |= int(first) << 1
    word |= int(last) << 2
    word |= int(negate) << 3
    word |= a_address << 4
    word |= source << 9
    word |= b_address << 11
    word |= operation.mode << 16
    word |= operation.dest << 18
    word |= int(operation.recip) << 23
    return word


def program_words():
    words = []
    for cycle, (slot0, slot1) in enumerate(PROGRAM):
        word = _field(slot0, 0) | (_field(slot1, 1) << 24)
        if cycle == POSE_READ:
            word |= 1 << 48
        words.append(word)
    return words


def program_verilog():
    lines = ["// Solver program ROM, generated by model/solver.py --rom", "",
             "module reg_solver_program (",
             "    input  wire [7:0]  step,",
             "    output reg  [48:0] instruction",
             ");", "",
             "    always @(*) begin",
             "        case (step)"]
    for cycle, word in enumerate(program_words()):
        if word:
            lines.append("            8'd%d: instruction = 49'h%013x;" % (cycle, word))
    lines += ["            default: instruction = 49'h0;",
              "        endcase",
              "    end", "",
              "endmodule", ""]
    return "\n".join(lines)


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "--rom":
        with open(sys.argv[2], "w") as handle:
            handle.write(program_verilog())
        print("wrote %s, %d steps" % (sys.argv[2], PROGRAM_LENGTH))
    else:
        for key, value in cycle_table().items():
            print("%-14s %d" % (key, value))
