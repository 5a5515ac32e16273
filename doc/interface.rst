Interface
=========

Vaportrail-EVT takes one Hermitian covariance per subband on a 256-bit stream
link, tracks up to four eigenvectors across the subbands of a report, and
sends each report as a stream of 32-bit words on a 64-bit link. Software sees
a small AHB-Lite register file that holds the configuration, the interrupt
and a set of counters. This document gives everything that can be seen at the
ports, so that the testbench can be written from it alone. The interface is
the same for every lane count from 4 to 10.

The block has two clock domains. The core domain (``clk``, 1105.92 MHz) holds
both stream links and all computation. The bus domain (``hclk``, 400 MHz,
asynchronous to ``clk``) holds the AHB-Lite slave, the registers and the
interrupt. Each domain has its own active-low reset.

Ports
-----

Sides refer to the block outline (west is the covariance side, east the
report and bus side).

.. list-table::
   :header-rows: 1
   :widths: 18 7 10 8 7 50

   * - port
     - width
     - direction
     - clock
     - side
     - meaning
   * - ``clk``
     - 1
     - in
     -
     - west
     - core clock, 1105.92 MHz
   * - ``rst_n``
     - 1
     - in
     - async
     - west
     - core reset, active low
   * - ``hclk``
     - 1
     - in
     -
     - east
     - bus clock, 400 MHz
   * - ``hresetn``
     - 1
     - in
     - async
     - east
     - bus reset, active low
   * - ``cov_valid``
     - 1
     - in
     - ``clk``
     - west
     - covariance beat offered
   * - ``cov_ready``
     - 1
     - out
     - ``clk``
     - west
     - covariance beat can be taken
   * - ``cov_data``
     - 256
     - in
     - ``clk``
     - west
     - header or eight covariance entries
   * - ``cov_last``
     - 1
     - in
     - ``clk``
     - west
     - last beat of a subband
   * - ``rpt_valid``
     - 1
     - out
     - ``clk``
     - east
     - report beat offered
   * - ``rpt_ready``
     - 1
     - in
     - ``clk``
     - east
     - report beat can be taken
   * - ``rpt_data``
     - 64
     - out
     - ``clk``
     - east
     - two report words
   * - ``rpt_last``
     - 1
     - out
     - ``clk``
     - east
     - last beat of a report
   * - ``ahb_hsel``
     - 1
     - in
     - ``hclk``
     - east
     - slave select
   * - ``ahb_haddr``
     - 12
     - in
     - ``hclk``
     - east
     - byte address
   * - ``ahb_htrans``
     - 2
     - in
     - ``hclk``
     - east
     - transfer type
   * - ``ahb_hwrite``
     - 1
     - in
     - ``hclk``
     - east
     - write when high
   * - ``ahb_hsize``
     - 3
     - in
     - ``hclk``
     - east
     - transfer size, word (``3'b010``) only
   * - ``ahb_hwdata``
     - 32
     - in
     - ``hclk``
     - east
     - write data
   * - ``ahb_hready``
     - 1
     - in
     - ``hclk``
     - east
     - previous transfer on the bus has completed
   * - ``ahb_hrdata``
     - 32
     - out
     - ``hclk``
     - east
     - read data
   * - ``ahb_hreadyout``
     - 1
     - out
     - ``hclk``
     - east
     - this slave's transfer completes
   * - ``ahb_hresp``
     - 1
     - out
     - ``hclk``
     - east
     - ERROR when high
   * - ``irq``
     - 1
     - out
     - ``hclk``
     - east
     - interrupt, active high, level
   * - ``scan_en``
     - 1
     - in
     - both
     - west
     - scan shift enable, low in functional operation
   * - ``scan_in``
     - 16
     - in
     - both
     - west
     - scan chain inputs (chain 15 is the ``hclk`` chain)
   * - ``scan_out``
     - 16
     - out
     - both
     - east
     - scan chain outputs

Every input of a stream link is sampled on the rising edge of ``clk``, and
every AHB input on the rising edge of ``hclk``. All outputs leave from
flip-flops of their clock, except that ``cov_ready`` and ``rpt_valid`` are
also forced low directly by ``rst_n`` (see `Resets`_). ``scan_out`` is tied
low in the RTL because the chains are stitched in layout.

Stream handshake
----------------

Both stream links use the same rule. A beat is transferred at a rising edge of
``clk`` where valid and ready are both high. Nothing else is a transfer.

On the covariance link the block places no condition on the sender beyond
that rule. A beat that has not been taken can be changed or withdrawn, because
ingest samples ``cov_data`` and ``cov_last`` only on a transfer.
``cov_ready`` never depends on ``cov_valid`` in the same cycle.

On the report link the block keeps ``rpt_valid`` high and ``rpt_data`` and
``rpt_last`` stable from the cycle a beat is offered until it is taken. The
only exception is ``rst_n``, which drops ``rpt_valid`` at once and discards the
report (see `Resets`_). The receiver can hold ``rpt_ready`` low for any number
of cycles.

Covariance link
---------------

A subband is one header beat followed by 66 data beats. ``cov_last`` is high
on data beat 65 and on no other beat of a well-formed subband. A report
consists of subbands 0 to N3-1 sent in order, with N3 between 1 and 19.

Header beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - [7:0]
     - code
     - must be ``8'hC5``
   * - [15:8]
     - exponent
     - block exponent e, signed, so an entry's value is its mantissa times
       2^e
   * - [20:16]
     - index
     - subband index n, 0 to N3-1
   * - [25:21]
     - count
     - subband count N3 of the report, 1 to 19
   * - [26]
     - first
     - must be 1 exactly when n = 0
   * - [27]
     - last
     - must be 1 exactly when n = N3-1
   * - [255:28]
     - reserved
     - ignored

Data beats
~~~~~~~~~~

The 528 entries of the upper triangle are numbered in row-major order: row 0
columns 0 to 31, then row 1 columns 1 to 31, and so on to row 31 column 31.
Row i starts at entry number 32i - i(i-1)/2. Data beat b (0 to 65) carries
entries 8b to 8b+7, and entry k of the beat (0 to 7) lies in
``cov_data[32k+31:32k]`` with the in-phase part in bits [15:0] and the
quadrature part in bits [31:16], both signed 16-bit mantissas. For example,
beat 4 carries row 1 columns 1 to 8, and beat 65 carries (28,30), (28,31),
(29,29), (29,30), (29,31), (30,30), (30,31) and (31,31).

The quadrature part of a diagonal entry is ignored and taken as zero. The
block fills the lower triangle with the conjugates, so the sender never sends
it.

When the covariance link is stalled
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cov_ready`` is low in each of these states:

* ``rst_n`` is low, from the moment it falls (the port is gated directly).
* Either domain has been reset and the configuration has not landed in the
  core since (see `Configuration transfer`_).
* No report is open and the landed configuration has ENABLE = 0.
* No report is open and the previous report is still in the core, in its
  last subband or its DFT tail. A new report's subband 0 header is taken only
  once the core can start on it.
* The covariance buffer that the next subband needs is still in use.
* Ingest holds a data beat whose writes into the lanes are still issuing.

The second, third and fourth states hold only a header that arrives while no
report is open. At any other time the pattern of ``cov_ready`` is not
specified, and the sender must accept any pattern. Ingest never takes beats in
two consecutive cycles, since a data beat keeps the lanes busy for eight
cycles or more. A report is open from the transfer of its subband 0 header to
the transfer of the last data beat of subband N3-1. At 8 lanes the sustained
ingest rate is well above what the computation needs, and the throughput is
measured by the workload run (see *Specification*, section Cycle budget).

Configuration of a report
~~~~~~~~~~~~~~~~~~~~~~~~~

The core latches KEEP_M1 and LAYERS_M1 from its landed copy of the
configuration when it takes a report's subband 0 header, and uses them for the
whole report. A later configuration change applies to the next report.
ENABLE = 0 keeps ``cov_ready`` low only while no report is open, so a report
in progress always finishes.

Malformed subbands
~~~~~~~~~~~~~~~~~~

Ingest checks every subband and treats it as malformed when any of these
holds:

* The header code is not ``8'hC5``.
* N3 is 0 or above 19.
* n is not below N3.
* The first or last flag does not match n.
* n is not the expected index, which is 0 when no report is open and one more
  than the previous subband's index otherwise.
* N3 differs from the open report's.
* ``cov_last`` is high on the header or on a data beat before beat 65.
* ``cov_last`` is low on data beat 65.

A malformed subband is dropped. Ingest takes beats at its normal rate, without
computing anything from them, up to and including the next beat with
``cov_last`` high (a header with ``cov_last`` high ends there). When
``cov_last`` is missing on data beat 65, ingest keeps dropping beats until one
arrives with ``cov_last`` high, whatever those beats hold. The open report, if
any, is abandoned and sends nothing. MALFORMED_COUNT is incremented once for
the subband, the MALFORMED bit of IRQ_STATUS is set, and ingest then expects a
header with n = 0.

Every subband of the abandoned report that was taken in full before the
malformed one is still computed to its end. Its vectors and, for subband 0,
its seed copy for the next report are stored as usual, and its counters
(crossings, weak references, cold seeds) count. The report itself is never
compressed or sent, and it takes no sequence number. The model follows the
same rule, so the next report's seeds are fully defined.

A malformed subband that arrives after the last data beat of a report has been
taken does not affect that report, which is sent normally.

Report link
-----------

Reports leave in the order in which their last subbands arrived. A report is
a sequence of W 32-bit words, and beat k carries word 2k in ``rpt_data[31:0]``
and word 2k+1 in ``rpt_data[63:32]``. ``rpt_last`` is high on the last beat
only. With L layers and M kept bins per layer,

  W = 2 + 2L + 7LM.

When W is odd (L and M both odd) the last beat carries a zero in
``rpt_data[63:32]``. A report therefore takes ceil(W/2) beats, which is 117
beats for L = 4 and M = 8.

L is LAYERS_M1 + 1. M is the smaller of KEEP_M1 + 1 and N3, because a report
of N3 subbands has only N3 bins. For example, a report of one subband with
KEEP_M1 = 7 and L = 4 has M = 1 and W = 38.

Report words
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - words
     - content
   * - 0
     - report header (table below)
   * - 1
     - report flags (table below)
   * - 2+2l and 3+2l, for layer l = 0 to L-1
     - layer header words A and B
   * - 2+2L+7(lM+m) to 8+2L+7(lM+m), for layer l and slot m = 0 to M-1
     - coefficient block of slot m of layer l

Word 0, report header:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - content
   * - [7:0]
     - ``8'h5C``
   * - [12:8]
     - N3
   * - [16:13]
     - M, 1 to 8
   * - [18:17]
     - L-1
   * - [26:19]
     - report sequence number, 0 for the first report after ``rst_n``, one more
       for every report sent, wrapping at 255
   * - [31:27]
     - zero

Word 1, report flags. A flag of layer l is set when the event happened in any
subband of this report. Bits of layers at or above L are zero.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - content
   * - [3:0]
     - crossing flags, bit l set when a positive pivot was counted in a
       factorization of layer l
   * - [7:4]
     - weak-reference flags, bit 4+l set when the aligner left a vector of
       layer l unrotated
   * - [11:8]
     - cold-seed flags, bit 8+l set when a seed of layer l was replaced by
       the column with the largest diagonal
   * - [31:12]
     - zero

Layer header words. Each slot holds a 5-bit DFT bin number (0 to N3-1).
Slots are in descending order of energy, and of two equal energies the lower
bin comes first. Slots at or above M are zero.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - word
     - bits
     - content
   * - A
     - [29:0]
     - bins of slots 0 to 5, slot s in bits [5s+4:5s]
   * - A
     - [31:30]
     - zero
   * - B
     - [9:0]
     - bins of slots 6 and 7, slot 6+s in bits [5s+4:5s]
   * - B
     - [17:10]
     - layer strength, signed 8-bit
   * - B
     - [31:18]
     - zero

Coefficient blocks. The seven words of a block form one 224-bit field, word j
holding bits 32j+31 to 32j. Port p (0 to 31) takes bits [7p+6:7p] as
{phase[3:0], amplitude[2:0]}. Port 4, for example, spans bits 28 to 34, so it
is split across words 0 and 1 of the block. The amplitude is a 3-bit code in 3
dB steps with 7 for the strongest coefficient of the layer, and the phase is a
16-PSK index. The bin selection and the exact amplitude and phase thresholds
are defined in *Compression*, and the layer strength in *Numerics*.

Report buffers and a stalled report link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two report buffers are used in turn. The compressor writes a finished report
into one while the output sends the other. When ``rpt_ready`` is held low,
both buffers fill and the compressor waits with the next report, so that
report stays in its tail. Ingest then holds the following report's subband 0
header with ``cov_ready`` low. Nothing is lost or reordered, and every report
is sent once ``rpt_ready`` returns. A stall of the report link therefore
reaches the covariance link after about two report times.

Registers
---------

The register file is an AHB-Lite slave in the ``hclk`` domain with 32-bit
registers at word addresses 0x000 to 0x02C of a 4 KB window. Registers of the
core domain are read through a crossing (see `Core registers`_). Reset values
apply after ``hresetn`` for the ``hclk`` registers and after ``rst_n`` for the
core registers. Bits not listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 18 8 13 8 44

   * - address
     - name
     - access
     - reset
     - domain
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5654_0100
     - hclk
     - [31:0] block identifier and version
   * - 0x004
     - CONFIG
     - RW
     - 0x0000_0137
     - hclk
     - [2:0] KEEP_M1 (kept bins minus one), [5:4] LAYERS_M1 (layers minus
       one), [8] ENABLE
   * - 0x008
     - IRQ_STATUS
     - RW1C
     - 0x0000_0000
     - hclk
     - [0] REPORT_DONE, [1] MALFORMED, [2] CORE_RESET
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0x0000_0000
     - hclk
     - [2:0] enables, same positions as IRQ_STATUS
   * - 0x010
     - STATUS
     - RO
     - 0, except CONFIG_LANDED
     - core
     - [0] REPORT_OPEN, [1] CONFIG_LANDED, [2] OUTPUT_BUSY
   * - 0x014
     - REPORT_COUNT
     - RO
     - 0
     - core
     - reports sent
   * - 0x018
     - SUBBAND_CYCLES
     - RO
     - 0
     - core
     - longest subband, in ``clk`` cycles
   * - 0x01C
     - REPORT_CYCLES
     - RO
     - 0
     - core
     - time of the last report sent, in ``clk`` cycles
   * - 0x020
     - CROSSING_COUNT
     - RO
     - 0
     - core
     - positive pivots counted
   * - 0x024
     - MALFORMED_COUNT
     - RO
     - 0
     - core
     - malformed subbands dropped
   * - 0x028
     - WEAK_REF_COUNT
     - RO
     - 0
     - core
     - vectors left unrotated by the aligner
   * - 0x02C
     - COLD_SEED_COUNT
     - RO
     - 0
     - core
     - seeds replaced by the largest-diagonal column

Configuration and interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~~~

CONFIG resets to 8 kept bins, 4 layers and ENABLE = 1, so the block runs
without any register access. Every write to CONFIG starts a transfer of the
whole register to the core (see `Configuration transfer`_). A read returns the
value last written, whether or not it has landed.

An IRQ_STATUS bit is set by its event and cleared by writing 1 to it. When a
write that clears a bit meets an event that sets it in the same cycle, the bit
stays set. The events are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bit
     - set when
   * - REPORT_DONE
     - the last beat of a report is taken
   * - MALFORMED
     - ingest detects a malformed subband
   * - CORE_RESET
     - the synchronized core-reset flag is high, in every cycle while it stays
       high, so the bit cannot be cleared while the core is in reset

REPORT_DONE and MALFORMED are set within 16 ``hclk`` cycles of their event in
the core. A fault in a data beat is detected when ingest handles that beat,
after it has written the beats before it, at most 170 ``clk`` cycles after its
transfer at 8 lanes and 306 at any lane count. An event that happens while
``hresetn`` is low is lost. CORE_RESET is set within 3 ``hclk`` cycles of
``rst_n`` falling.

``irq`` is the OR of IRQ_STATUS AND IRQ_ENABLE, taken from a flip-flop, so it
follows a change of either register one ``hclk`` cycle later.

Core registers
~~~~~~~~~~~~~~

The core registers are 32 bits wide. The counters wrap at 2^32, and all of
them are cleared by ``rst_n`` and by nothing else. A read sends a
request to the core, which answers with the register's value at some cycle
between the address phase and the response.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - field
     - meaning
   * - REPORT_OPEN
     - a report is open at ingest
   * - CONFIG_LANDED
     - the core holds the value of CONFIG, so no transfer is outstanding or
       waiting (decided on the bus side when the read completes)
   * - OUTPUT_BUSY
     - a report buffer holds a report that has not been fully sent
   * - REPORT_COUNT
     - reports whose last beat has been taken
   * - SUBBAND_CYCLES
     - the largest number of cycles from the start of a subband's first layer
       to the store of its last vector
   * - REPORT_CYCLES
     - for the last report sent, the number of ``clk`` cycles from the edge
       that took its subband 0 header to the edge that took its last report
       beat (the difference of the two edge numbers)
   * - CROSSING_COUNT
     - positive pivots counted, in every factorization
   * - MALFORMED_COUNT
     - malformed subbands, one for each detection
   * - WEAK_REF_COUNT
     - vectors that the aligner left unrotated
   * - COLD_SEED_COUNT
     - seeds replaced by the normalized column with the largest diagonal

The counters include subbands of abandoned reports, since those are computed.

AHB-Lite responses
------------------

The slave takes an address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high at a rising edge of ``hclk``. IDLE and BUSY get a
zero-wait OKAY. NONSEQ and SEQ are treated alike, so bursts are simply
sequences of single transfers. Write data is taken from ``ahb_hwdata`` in the
last cycle of the data phase.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - transfer
     - response
     - wait states
   * - read of ID, CONFIG, IRQ_STATUS or IRQ_ENABLE
     - OKAY
     - 1
   * - write of IRQ_STATUS or IRQ_ENABLE
     - OKAY
     - 0
   * - write of CONFIG
     - OKAY
     - 1, or until the acknowledge of an outstanding transfer
   * - read of a core register, core running
     - OKAY with data
     - until the core answers, at most 16
   * - read of a core register, core in reset
     - ERROR
     - until the flag is seen
   * - ``ahb_hsize`` other than ``3'b010``
     - ERROR
     - 0
   * - ``ahb_haddr[1:0]`` not zero
     - ERROR
     - 0
   * - address 0x030 and above
     - ERROR
     - 0
   * - write to ID, STATUS or a counter
     - ERROR
     - 0

Every output leaves from a flip-flop, so a read of a bus register takes one
wait state and returns the register's value in the first cycle of the data
phase. ERROR takes the two cycles that AHB-Lite prescribes, ``ahb_hresp``
high with ``ahb_hreadyout`` low and then both high, and an error found from
the address starts in the first cycle of the data phase. A transfer answered
with ERROR has no effect. ``ahb_hrdata`` is zero except in the last cycle of a read that
completes OKAY.

A core-register read decides its response once, in the first data-phase
cycle in which either the synchronized core-reset flag is high (ERROR) or the
core's answer has arrived (OKAY). Every core-register read whose address phase
is taken after ``rst_n`` falls and no later than the third rising edge of
``hclk`` after ``rst_n`` rises gets ERROR. A read taken at the eighth edge
after ``rst_n`` rises or later gets OKAY. A read taken before ``rst_n`` falls
and still waiting can end either way, and so can one taken between the fourth
and the seventh edge after ``rst_n`` rises. These counts assume that ``clk`` is
faster than ``hclk``, as in every mode of the specification.

Configuration transfer
----------------------

The bus side keeps a transfer copy of CONFIG that changes only while no
transfer is outstanding. A transfer is a request that the core synchronizes,
captures and acknowledges, and the configuration has landed once the core has
captured it. A CONFIG write that finds no transfer outstanding completes after
one wait state and starts one. A CONFIG write that arrives while a transfer is
outstanding and the core is running waits with ``ahb_hreadyout`` low until
the acknowledge, then completes and starts its own transfer. A transfer lands
within 32 ``hclk`` cycles. To know that a written value will govern the next
report, software polls STATUS until CONFIG_LANDED is 1 before it offers the
report's subband 0 header.

After either domain leaves reset the whole configuration is sent once, and
``cov_ready`` stays low for the next header until it has landed. The core
learns of a bus reset through its own synchronized flag, so the header of the
next report waits for the resend even when the bus reset was short.

Resets
------

``rst_n`` and ``hresetn`` are asserted asynchronously and released through a
two-stage synchronizer in their own domain, so the logic behind a port leaves
reset on the second (or third) rising edge of its clock after the reset port
rises. ``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite
requires, and ``rst_n`` may be released at any time. Each reset must stay low for at least four cycles of its own clock with
that clock running. The testbench changes a reset port between clock edges. At
the first rising edge after a reset port falls, no port of that domain takes a
transfer.

Core reset alone
~~~~~~~~~~~~~~~~

While ``rst_n`` is low, ``cov_ready`` and ``rpt_valid`` are low from the
moment it falls, because both are ANDed after their flip-flops with the
asynchronously asserted synchronizer output. A report that was being sent is
cut off without ``rpt_last``, and the receiver discards it. Both report
buffers are emptied, the open report is abandoned, every seed-valid flag is
cleared and the core registers return to their reset values, so the next
report starts cold with sequence number 0. The bus side learns of the reset
at once through a flag that ``rst_n`` sets asynchronously, which passes two
``hclk`` flip-flops before use. CORE_RESET is set, core-register reads get
ERROR, and the registers of the bus domain keep their values. A transfer of
the configuration that was outstanding is cancelled, a CONFIG write that was
waiting for it completes OKAY, and further CONFIG writes complete OKAY after
one wait state. After the core leaves reset the configuration is sent once and
carries every value written in the meantime.

Bus reset alone
~~~~~~~~~~~~~~~

While ``hresetn`` is low, ``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY,
``ahb_hrdata`` is zero and no address phase takes effect. The bus master must
drive IDLE during its own reset, and a transfer that it offers anyway is
ignored. The bus registers return to their reset values, so ``irq`` is low and
CONFIG holds 0x0000_0137. A core-register read that was waiting is dropped, and
its answer is ignored if it arrives later. The core does not stop. It
finishes the report in flight, and any report already waiting, with the
configuration it captured, and REPORT_COUNT and the other counters keep
counting. Events of the core that happen while ``hresetn`` is low do not set
IRQ_STATUS. After the bus side leaves reset, the configuration is resent once,
and the next header waits until the resend has landed. A report that was open
keeps the configuration it latched at its subband 0 header.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``rst_n`` rises, a covariance beat offered at the first rising edge of
``clk`` is not taken, because the configuration has not landed. If it is a
subband 0 header and stays offered, it is taken once the configuration has
landed, within 32 ``hclk`` cycles of ``rst_n`` rising. The report link
offers nothing until the first report of the new run is ready. An AHB access
at the first ``hclk`` edge after ``rst_n`` rises gets ERROR if it reads a core
register (the rule in `AHB-Lite responses`_) and the normal response
otherwise.

After ``hresetn`` rises, the internal bus reset is still asserted for two or
three ``hclk`` edges. A small capture register samples the address phase
during that time, so a transfer offered at the first edge after ``hresetn``
rises is not lost. A captured transfer holds ``ahb_hreadyout`` low until the
internal reset ends and is then performed with the normal response. A
captured CONFIG write is performed before the configuration is resent, so the
resend carries the written value. With an idle bus ``ahb_hreadyout`` stays
high throughout.

Requests that meet
------------------

The table gives the outcome wherever two requests meet on one address or
resource. Where it says that the order is free, the testbench must accept
either outcome.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - CONFIG write while a transfer is outstanding, core running
     - the write waits with ``ahb_hreadyout`` low until the acknowledge, then
       completes OKAY and starts its own transfer
   * - CONFIG write while a transfer is outstanding, core reset meanwhile
     - the transfer is cancelled, the write completes OKAY, and the value is
       sent after the core leaves reset
   * - CONFIG read while a transfer is outstanding
     - OKAY after one wait state, with the value last written
   * - CONFIG change landing while a subband 0 header is offered
     - the order is free, and the report uses the old or the new
       configuration, depending on which lands first in the core
   * - ENABLE = 0 landing while a report is open
     - the report finishes and is sent, then ``cov_ready`` stays low for the
       next header
   * - subband 0 header offered while the previous report is in the core
     - held with ``cov_ready`` low until the previous report's tail has
       ended
   * - core-register read while ``rst_n`` is asserted
     - the order is free, with OKAY and data if the core answered first
       and ERROR otherwise
   * - core-register read while ``hresetn`` is asserted
     - the read is dropped, and the late answer is ignored
   * - covariance beat offered at the first ``clk`` edge after ``rst_n``
       falls
     - not taken
   * - covariance beat offered at the first ``clk`` edge after ``rst_n``
       rises
     - not taken, and taken later if it is a header (see `First access after
       a reset`_)
   * - report beat waiting when ``rst_n`` falls
     - withdrawn at once, the report is lost
   * - AHB transfer at the first ``hclk`` edge after ``hresetn`` rises
     - captured and performed with wait states
   * - AHB transfer while ``hresetn`` is low
     - ignored, ``ahb_hreadyout`` high
   * - malformed header while a report is open
     - that report is abandoned (its complete subbands are still computed),
       the malformed subband is dropped, and the next header must have n = 0
   * - malformed subband after a report's last data beat
     - the report is sent normally
   * - ``rpt_ready`` held low while reports keep arriving
     - both report buffers fill, the compressor waits, then ``cov_ready``
       stays low for the next subband 0 header, and nothing is lost
   * - ``hresetn`` asserted while a CONFIG write waits
     - the write is dropped, CONFIG returns to its reset value, and the
       default configuration is resent after the bus side leaves reset
   * - IRQ_STATUS write of 1 in the cycle its event sets the bit
     - the bit stays set
   * - REPORT_DONE or MALFORMED event close to ``rst_n`` falling
     - the order is free, and the bit may or may not be set, but a core
       reset never sets either bit by itself
   * - REPORT_DONE or MALFORMED event in the core while ``hresetn`` is low
     - lost (REPORT_COUNT and MALFORMED_COUNT still count it)
   * - REPORT_DONE or MALFORMED event less than three ``hclk`` cycles before
       ``hresetn`` rises
     - the order is free, and the bit may or may not be set
   * - ``rst_n`` and ``hresetn`` both low
     - each domain resets as it would alone, and after both rise the
       configuration is sent once

Scan
----

In functional operation ``scan_en`` must be low. With ``scan_en`` high both
clock ports carry the 10 ns test clock and every flip-flop shifts on one of 16
chains from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 14 hold flip-flops
of the ``clk`` domain and chain 15 those of the ``hclk`` domain.
