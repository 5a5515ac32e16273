Five faults in the RTL and constraints
======================================

Reports and bus traffic run against *Interface*, *Numerics* and *Compression* showed five faults
in the signed release: two corrupt report data, one can lose a register write in a chip built as
the integration notes said, and two break port rules. Each now has a bench run (or, for the
constraints, a check) that fails on the release RTL and passes on the mended one.

Empty last layer
----------------

An empty layer stores the zero vector with write commands that reach the lane's single-port
vector store seven cycles after issue. After the last layer of a report's last subband the
sequencer entered the DFT pass, whose reads start in its first cycle once N3 times the slot count
reaches 40 (N3 of 10 or more at 8 lanes). The empty store's last writes then met the first reads
(subband 0, layer 0) on the same macro, which took the read's address, so the zero word was
written over subband 0's layer 0 and subband N3-1's word was never written. At 4 to 7 lanes the
two words lie in different banks.

Every state that reads the vector store (deflation load, warm seed, DFT) now starts only when no
store write is left in the pipeline, and each lane asserts that a read and a write never meet on
its vector store or covariance buffers. The wait never arises on the normal path, so the cycle
counts of the other runs are unchanged.

Layer strength
--------------

Ingest overwrote its subband exponent when it accepted the next header, a few cycles after the
sequencer took the subband, and the scalar unit latched the exponent only at the trace operation,
which comes later. So a subband's strength was formed with the next subband's exponent. The
sequencer now latches the exponent with the index, count and last flag when it takes the subband,
and feeds the scalar unit from that copy. The other header fields were already latched there.

REPORT_OPEN
-----------

STATUS took the sequencer's flag, which rose only once subband 0 was written into the lanes and
fell at the end of the last subband's computation. Ingest now keeps its own view: it rises when a
subband 0 header is accepted (three cycles after its transfer, within the read's sampling delay)
and falls at the transfer of the final subband's last data beat, or when ingest ends the report
otherwise.

CONFIG write wait
-----------------

A CONFIG write waited only while a transfer request was high, but the request of the previous
write rises a cycle or more after that write completes. A write in that window completed after
one wait state and overwrote the value waiting to be sent. A flag now marks a write whose transfer
has not started, the write behind it waits while the flag or the request is high, and the request
may now rise while that write waits. A resend after a reset that has not started still takes the
written value, as *Interface* asks for the captured first write and the writes during a core
reset.

Bus reset release
-----------------

The address-phase capture flop is cleared by the ``hresetn`` pin, and the constraints bounded every
path from ``hresetn`` to one ``hclk`` period without a removal check, while the integration notes
allowed a release without a relation to ``hclk``. A release inside the flop's recovery or removal
window could leave the flop clear, so the transfer at the first edge completed OKAY without effect.
The integration notes and *Interface* now say that ``hresetn`` is released synchronously to
``hclk``, as AHB-Lite requires. ``hresetn`` has the AHB inputs' budget, and only its paths into the
two synchronizers keep their exceptions. ``make reset-release-check`` requires a recovery and a
removal check against a clock edge at every other pin it reaches, in both modes.

Runs
----

The faults are shown by two bench runs, ``report_data`` (the empty last layer, then the layer
strength) and ``bus_rules`` (REPORT_OPEN, then the CONFIG queue), since the specification allows
at most 12 runs. Each was run on the release RTL (commit e4cdbac) and on the mended RTL in
Verilator, with the ten earlier runs passing on both. The parts were also run in the four-state
simulator as separate runs before they were joined.

================  ==========================================  ==================================
run or check      release RTL                                 mended RTL
================  ==========================================  ==================================
report_data       fails: 26 report beats of the empty-layer   passes
                  report differ (layer 0's bins and
                  coefficients), and the strength reads 17
                  for 23 and -111 for the clamped 127
bus_rules         fails: REPORT_OPEN reads 0 throughout the   passes, back-to-back CONFIG writes
                  open report, and back-to-back CONFIG        take 1 then 5 to 8 wait states
                  writes take 1 wait state each
reset release     fails: ``u_capture_valid/RESETN`` has no    passes in ``func`` and ``shift``
                  recovery check against a clock edge
================  ==========================================  ==================================

The twelve runs took 33 to 40 s in Verilator (``make -f tb/bench.mk bench``), depending on the
load of the machine, against the 40 s that sign-off asks for. A first version of ``bus_rules`` read
STATUS back to back throughout, so the first read wholly after the last data beat could start up
to a read's length later, and a flag that fell with the last beat's writes, about 16 cycles late,
passed (sign-off's mutant with the close condition stuck). The reads now pause in the last subband
and start again at the first ``hclk`` edge after the last data beat, and that mutant fails at 8 of
8 seeds. ``bus_rules`` checks wait states, landing and the value read back, but no port can show
that each queued value governed a report, since a header and a landing configuration may meet in
either order.
