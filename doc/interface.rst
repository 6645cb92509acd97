Hsinchu-REG interface
=====================

Hsinchu-REG is one hard macro, top module ``hsinchu_reg``, with two
asynchronous clock domains. The core domain (``clk``) takes two pixel
streams and sends one coefficient stream. The fabric domain (``hclk``)
carries the AHB-Lite subordinate through which you configure a run, start
it and read its results. This document gives what you can see at the ports
and registers. The arithmetic behind the results is in the Hsinchu-REG
specification, and the reference model (``model/hsinchu.py``) computes them
bit-exactly.

This document describes release 1.2, which adds the interrupt on a
cancelled run and the saturation flag of the coefficient beat to release
1.1 by a functional ECO. Where 1.2 differs, the text says what 1.1 and
earlier do.

The only sizing parameter is ``LANES`` (default 2, accepted 1 to 3). It
changes throughput, never a result.

Ports
-----

Every input and output is sampled or launched on the rising edge of the
clock given in the tables. Resets are active low.

Clocks and resets
~~~~~~~~~~~~~~~~~

=========== ===== ===== ==========================================================
Port        Dir   Width Description
=========== ===== ===== ==========================================================
``clk``     in    1     Core clock, 741 ps (1.35 GHz)
``rst_n``   in    1     Core reset, asserted asynchronously, released through a
                        two-stage synchronizer in ``clk``
``hclk``    in    1     Fabric clock, 2.5 ns (400 MHz), asynchronous to ``clk``
``hresetn`` in    1     Fabric reset, asserted asynchronously, released through a
                        two-stage synchronizer in ``hclk``
=========== ===== ===== ==========================================================

Reference and moving streams
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both streams use the same valid/ready handshake in ``clk``. A beat is
transferred in a cycle where valid and ready are both high. Valid must not
depend on ready.

================= ===== ===== ==========================================
Port              Dir   Width Description
================= ===== ===== ==========================================
``ref_valid``     in    1     Reference beat offered
``ref_ready``     out   1     Reference beat accepted
``ref_data``      in    64    Reference beat
``mov_valid``     in    1     Moving beat offered
``mov_ready``     out   1     Moving beat accepted
``mov_data``      in    64    Moving beat
================= ===== ===== ==========================================

Coefficient stream
~~~~~~~~~~~~~~~~~~

================= ===== ===== ==========================================
Port              Dir   Width Description
================= ===== ===== ==========================================
``coef_valid``    out   1     Coefficient beat offered
``coef_ready``    in    1     Coefficient beat taken by the resampler
``coef_data``     out   128   Coefficient beat, stable while valid is
                              high and ready is low
================= ===== ===== ==========================================

Once ``coef_valid`` is high it stays high, with ``coef_data`` unchanged,
until the beat is taken. The only exception is a core reset, which drops it.

AHB-Lite
~~~~~~~~

================= ===== ===== ==========================================
Port              Dir   Width Description
================= ===== ===== ==========================================
``hsel``          in    1     Subordinate select
``haddr``         in    12    Byte address, ``haddr[11:2]`` selects the word
``htrans``        in    2     IDLE, BUSY, NONSEQ, SEQ
``hwrite``        in    1     Write transfer
``hsize``         in    3     Transfer size, only 2 (word) is served
``hwdata``        in    32    Write data, in the data phase
``hready``        in    1     Previous transfer on the bus has ended
``hreadyout``     out   1     This subordinate's data phase ends
``hrdata``        out   32    Read data
``hresp``         out   1     Always 0 (OKAY)
``irq``           out   1     Interrupt, level, ``IRQ_EN`` and
                              (``DONE`` or ``START_CANCELLED``)
================= ===== ===== ==========================================

``hburst``, ``hprot`` and ``hmastlock`` are not connected. Bursts work as
a series of single word transfers.

Test
~~~~

================= ===== ===== ==========================================
Port              Dir   Width Description
================= ===== ===== ==========================================
``scan_en``       in    1     Scan shift enable, 0 in functional mode
``test_mode``     in    1     Test mode, 0 in functional mode
``scan_in``       in    8     Scan chain inputs
``scan_out``      out   8     Scan chain outputs
================= ===== ===== ==========================================

Chain 0 holds the ``hclk`` flops, chains 1 to 7 the ``clk`` flops. The
chains are stitched in layout, so in RTL ``scan_in`` is not read and
``scan_out`` is 0. In functional mode, tie ``scan_en``, ``test_mode`` and
``scan_in`` to 0.

Beat formats
------------

Pixel beat
~~~~~~~~~~

A pixel is a 12-bit unsigned amplitude. A frame of ``WIDTH`` x ``HEIGHT``
pixels is sent row by row, top row first, each row as ``WIDTH / 5`` beats
from column 0 upwards. Both streams use the same beat.

======= ===============================================================
Bits    Content
======= ===============================================================
11:0    Pixel at column 5b (b is the beat's index within its row)
23:12   Pixel at column 5b + 1
35:24   Pixel at column 5b + 2
47:36   Pixel at column 5b + 3
59:48   Pixel at column 5b + 4
60      First beat of a frame (row 0, beat 0), 0 on every other beat
63:61   Reserved, ignored
======= ===============================================================

A run of N iterations consumes exactly N reference frames and N moving
frames. Pass i uses the i-th frame of each stream, so the feeder sends the
subframe's pair once per pass, without gaps between passes. Bit 60 is read
only while the input unit resynchronizes after a core reset. During a run,
beats are counted by position, and you must set bit 60 exactly on the
first beat of every frame.

Coefficient beat
~~~~~~~~~~~~~~~~

After the last iteration of a run, the block sends one beat per reference
row, rows 0 to ``HEIGHT`` - 1 in order, all with the run's final pose. The
values are the row's source coordinate start and step, signed with 18
fractional bits (Q10.18, 29 bits). A value outside that range saturates.

========= ===============================================================
Bits      Content
========= ===============================================================
28:0      ``u0``, source column at x = 0
57:29     ``v0``, source row at x = 0
86:58     ``du``, column step per pixel (always 1.0, ``0x0040000``)
115:87    ``dv``, row step per pixel
124:116   Row number y
125       Last row of the sweep
126       The run's final update was skipped
127       The run's sum saturation flag, equal to ``RESULT[20]`` of the
          same run
========= ===============================================================

Bit 127 carries the flag of the run whose sweep the beat belongs to, on
every beat of that sweep. Beats of an earlier sweep that still wait in the
coefficient FIFO when the next sweep starts keep their own run's flag.
The normalization rule of the specification keeps the sums in range, so
the flag, and with it bit 127, reads 0 in normal operation. It stays as a
backstop. Release 1.1 and earlier send 0 in bit 127.

Register map
------------

Every register is a 32-bit word in ``hclk``. Only word transfers
(``hsize`` = 2) are served. A transfer of another size, or to an address
that is not listed, reads 0 and leaves every register unchanged. Every
transfer gets an OKAY response, with no wait states except for the first
transfer after a fabric reset (see `Resets`_). A write takes effect in the
edge that ends its data phase, so a read right after it returns the new
value. Fields not listed read 0 and ignore writes.

======= =============== ====== ============= =================================
Address Register        Access Reset         Fields
======= =============== ====== ============= =================================
0x000   ``CTRL``        RW     0             [0] ``START``, write 1 to start a
                                             run, reads 0. [1] ``IRQ_EN``
0x004   ``STATUS``      R/W1C  0             [0] ``BUSY`` (read only).
                                             [1] ``DONE``.
                                             [2] ``START_CANCELLED``.
                                             [3] ``START_IGNORED``
0x008   ``FRAME``       RW     0x01E0_0280   [9:0] ``WIDTH`` (default 640),
                                             [24:16] ``HEIGHT`` (default 480)
0x00C   ``ITER``        RW     0x0000_1009   [3:0] ``ITERATIONS`` (default 9),
                                             [12:8] ``K`` (default 16)
0x010   ``WEIGHT``      RW     0x1002_0040   [9:0] ``T0`` (64), [19:10] ``T1``
                                             (128), [29:20] ``T2`` (256)
0x014   ``PIVOT``       RW     0x0000_000C   [4:0] ``PIVOT_SHIFT`` (12)
0x018   ``CLAMP_SHIFT`` RW     0x0004_0000   Update limit for rx, ry, sx, sy
                                             and ph, unsigned
0x01C   ``CLAMP_ROLL``  RW     0x0001_0000   Update limit for rz, unsigned
0x020   ``POSE_INIT0``  RW     0             Initial rx
0x024   ``POSE_INIT1``  RW     0             Initial ry
0x028   ``POSE_INIT2``  RW     0             Initial rz
0x02C   ``POSE_INIT3``  RW     0             Initial sx
0x030   ``POSE_INIT4``  RW     0             Initial sy
0x034   ``POSE_INIT5``  RW     0             Initial ph
0x040   ``POSE0``       RO     0             Result rx
0x044   ``POSE1``       RO     0             Result ry
0x048   ``POSE2``       RO     0             Result rz
0x04C   ``POSE3``       RO     0             Result sx
0x050   ``POSE4``       RO     0             Result sy
0x054   ``POSE5``       RO     0             Result ph
0x058   ``RESULT``      RO     0             [3:0] iterations run,
                                             [11:8] updates skipped,
                                             [19:16] updates with at least
                                             one entry clamped (a skipped
                                             update is not counted),
                                             [20] sum saturation seen,
                                             [28:24] normalization shift of
                                             the last pass
0x05C   ``OUTSIDE``     RO     0             Footprints given weight zero
                                             because they fall outside the
                                             frame or the band window, last
                                             pass, saturating
0x060   ``TURNAROUND``  RO     0             [15:0] largest iteration
                                             turnaround of the run, ``clk``
                                             cycles
0x064   ``ROW_SPAN``    RO     0             ``clk`` cycles of the last pass
                                             from row 0 to row ``HEIGHT`` - 1
======= =============== ====== ============= =================================

Field rules
~~~~~~~~~~~

``WIDTH`` must be a multiple of 10 from 10 to 640, and ``HEIGHT`` from 2 to
480. Other values give undefined results. ``ITERATIONS`` of 0 acts as 1.
``K`` of 0 acts as 1, and any value above 16 acts as 16. ``T0`` to ``T2``
are compared with the absolute residual and must not decrease. Other
values give undefined weights.

The pose registers use these formats, all signed 32 bits:

======== ============================================== =========
Register Meaning                                        Format
======== ============================================== =========
rx       Rotation across the readout, as row shift      Q15.16 px
ry       Rotation across the readout, as column shift   Q15.16 px
rz       Roll across the readout                        Q8.23 rad
sx       Image-plane column shift                       Q15.16 px
sy       Image-plane row shift                          Q15.16 px
ph       Phase offset as amplitude offset, 4 LSB units  Q21.10
======== ============================================== =========

``CLAMP_SHIFT`` is in Q15.16 (default 4 pixels) and also limits ph in its
own format. ``CLAMP_ROLL`` is in Q8.23 (default 2^-7 rad).

``TURNAROUND`` counts from the cycle in which the last pixel group of one
pass enters the lanes to the cycle in which the first pixel group of the
next pass enters them. It is 0 after a run of one iteration and saturates at 65,535.
``ROW_SPAN`` counts from the cycle in which the first pixel group of row 0
enters the lanes to the cycle in which the first group of row ``HEIGHT`` - 1
does, in the last pass. The mean cycles per row are
``ROW_SPAN / (HEIGHT - 1)``. In a run's first pass the rows arrive only
after the ``START``, so there ``ROW_SPAN`` can exceed the row rate by a few
cycles. Both counts are only meaningful when the
streams did not stall, because a late row delays the lanes.

Status bits
~~~~~~~~~~~

``BUSY`` is set by an accepted ``START`` write, in the edge that ends its
data phase. It is cleared when the run's results reach the fabric side, in
the same edge that sets ``DONE``, or when a core reset cancels the run, in
the same edge that sets ``START_CANCELLED``. ``START_IGNORED`` is set by a
``START`` write while ``BUSY`` is high, and that write still sets
``IRQ_EN`` from its bit 1. A write of 1 clears ``DONE``,
``START_CANCELLED`` or ``START_IGNORED``. A write of 0 leaves them. When a
bit is set and cleared in the same edge, the set wins. ``irq`` is the
registered AND of ``IRQ_EN`` and the OR of ``DONE`` and
``START_CANCELLED``, so it follows a change of any of them one ``hclk``
edge later. A run that a core reset cancels therefore raises ``irq`` when
``IRQ_EN`` is set, and ``irq`` falls one edge after both bits have been
cleared. While ``hresetn`` is low, ``irq`` is low. Release 1.1 and earlier
raise ``irq`` for ``DONE`` alone.

Running the block
-----------------

You configure a run by writing ``FRAME`` to ``POSE_INIT5`` and start it by
writing 1 to ``CTRL.START``. That write copies every configuration register
into a fabric-side shadow in the same edge, and the core takes the shadow
through the start handshake. The run uses the shadow alone. The core loads
the pose from ``POSE_INIT0`` to ``POSE_INIT5``, then runs ``ITERATIONS``
passes. Each pass reads one frame from each stream and ends with a solve
and a pose update. After the last update, the core sends the coefficient
sweep and returns the results, which set ``DONE`` and clear ``BUSY``. The
result registers keep the last run's values until the next run's results
arrive.

The streams accept beats only while a run is in progress and only the
beats of its own frames. Between runs, and before the first ``START``
after a core reset, ``ref_ready`` and ``mov_ready`` are low. The moving
stream can run up to exactly ``K`` rows ahead of the reference row that the
band is reading for (``mov_ready`` falls when it is further ahead), and the
reference stream up to seven rows plus a few beats held in the input
unit's buffers.

The coefficient sweep runs in parallel with the result handshake, so
``DONE`` can be set before the last coefficient beat has been taken. A
resampler that holds ``coef_ready`` low stalls only the sweep. The next
``START`` is accepted once the sweep has taken its pose, even if beats of
the previous sweep are still waiting, and those beats leave before the new
run's beats.

Concurrent requests
-------------------

This table gives the outcome wherever two requests can meet on one
register, memory or handshake.

=============================================== =============================================================
Requests                                        Outcome
=============================================== =============================================================
Configuration write while ``BUSY``              Goes to the working register and takes effect at the next
                                                ``START``. The running run is not affected.
``START`` while ``BUSY``                        Ignored and ``START_IGNORED`` is set. The shadow is unchanged.
Configuration write next to ``START``           A write whose transfer comes before the ``START`` write on the
                                                bus is part of the run, even back-to-back. A write that comes
                                                after it is not, even in the very next transfer.
``STATUS`` write of 1 in the edge that sets     The bit is set (set wins). Write 1 again to clear it.
the same bit
Read of the result registers in the edge that   The read returns either the old or the new value of each
the results arrive                              register. Read ``DONE`` first, then the results, to get one
                                                run's set.
Moving row written to the band while a          Order is free and never changes a result. A row is accepted
footprint is read from it                       only while it is at most ``K`` rows ahead of the band's
                                                reads, so the word it overwrites (the row 32 rows older) is
                                                already outside every footprint window. Writes wait in a
                                                buffer and never delay a read.
Footprint row inside the window that has not    The lanes stall until it arrives. Sums do not depend on the
arrived yet                                     feeder's timing.
Reference row completion and lane read          A row is released to the lanes only when its own gradients
                                                are written. Row 0 waits for row 1, row ``HEIGHT`` - 1
                                                completes on its own last beat. At three lanes a group waits
                                                only until the words that it reads, and the word after its
                                                start word, have their gradients written, so row 0's first
                                                groups can leave before the whole of row 1 has arrived.
Two register-file write ports on one word       Does not occur, because the solver's program never writes one
                                                word from two ports in one cycle. If it did, port 0 wins over
                                                port 1 and port 1 over port 2.
Core reset during a stream transfer             No beat is accepted while ``rst_n`` is low. ``ref_ready`` and
                                                ``mov_ready`` fall in the same instant as ``rst_n``.
Core reset during a coefficient transfer        ``coef_valid`` falls with ``rst_n``. Beats not yet taken are
                                                lost.
Fabric reset during an AHB transfer             The transfer is abandoned. ``hreadyout`` and ``irq`` are low
                                                while ``hresetn`` is low. A manager that is not reset with the
                                                block sees that data phase end after the release, with OKAY,
                                                no effect and read data that is not valid.
=============================================== =============================================================

Resets
------

Each domain has its own reset, and you can reset either one alone. A reset
must be held low for at least 4 ``clk`` cycles and 4 ``hclk`` cycles, whichever
is longer, for either reset. While a reset is low, no port of its domain
accepts or completes a transfer.

================= ============================================= =============================================
Event             Core side                                     Fabric side
================= ============================================= =============================================
``rst_n`` alone   The run in progress, or a start not yet       Registers keep their values. If a run that
                  taken, is abandoned. Streams stop, the        it started has not returned its result,
                  coefficient FIFO is emptied. After release,   ``BUSY`` clears and ``START_CANCELLED`` is
                  each stream discards beats until it sees a    set. A result already on its way can still
                  beat with bit 60, which it keeps as the       arrive and set ``DONE`` instead. Exactly one
                  first beat of a frame.                        of the two is set for the run.
``hresetn`` alone A run in progress goes on, and its result is  Every register returns to its reset value,
                  sent after the fabric leaves reset. A start   so ``BUSY`` reads 0 while that run goes on.
                  that the core has not yet taken is dropped    Its result sets ``DONE`` and updates the
                  without a flag.                               result registers after the reset.
Both              Both sides return to reset state. No start,   Every register returns to its reset value.
                  no result.
================= ============================================= =============================================

A core reset does not start a run, and a fabric reset does not start one
either. After a core reset, the feeder must abandon both streams and
restart them at the first beat of a subframe's first pass, and you must
write ``START`` again.

These cases follow from the handshakes and are part of the interface:

* A ``START`` written while the fabric side sees the core in reset, or in
  the two or three ``hclk`` cycles after ``rst_n`` rises, is accepted
  (``BUSY`` rises), held, and passed to the core once it is seen out of
  reset. It is not cancelled. If ``rst_n`` falls again before the fabric
  side has seen the core leave reset, a held ``START`` is either still held
  and run, or cancelled with ``START_CANCELLED``, never both.
* A result whose acknowledge had not reached the core when ``hresetn``
  fell is sent again after the fabric reset. The acknowledge reaches the
  core in the fourth or fifth ``clk`` edge after the ``hclk`` edge in which
  the fabric side took the result, and the core keeps the result two edges
  longer, which is as long as the fabric reset takes to reach it. A result
  is therefore sent again when ``hresetn`` falls before the fourth ``clk``
  edge after the take, can be sent again when it falls before the sixth,
  and is not sent again after that. Where every synchronizer stage takes
  its input in the first edge, it is sent again exactly when ``hresetn``
  falls before the fifth edge. ``DONE`` can
  therefore rise after a fabric reset for a result that the fabric side had
  taken just before it, and the registers then get the same values again.
* A ``START`` written after a fabric reset while the core still runs the
  earlier run is accepted and waits in the core until the earlier run's
  result has been taken. That result sets ``DONE`` and updates the result
  registers but leaves ``BUSY`` set, and the new run's result clears it.
  Until the core takes it, a fabric reset drops it without a flag, and a
  core reset cancels it with ``START_CANCELLED``.

The first AHB transfer after ``hresetn`` is released may be presented
while the fabric side is still leaving reset. Its address phase is kept,
and ``hreadyout`` stays low in its data phase for one or two cycles until
the fabric side is out of reset. The transfer then completes normally. A
write takes effect, and a read returns the register's reset value. Every
later transfer has no wait states. ``hresetn`` must be released
synchronously to ``hclk``, as usual for AHB.
