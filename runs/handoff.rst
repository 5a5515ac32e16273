Hand-off views of the routed design
===================================

``make handoff`` builds the chip team's views from the routed DEF that the
whole sign-off run judged (signoff 1.6d, whole run at commit 66f366f, SIGNOFF
PASS): its SHA-256 (3328babd...) is the one in that run's report, and its MD5
is 3d4bec4de4cc25b9b2385a3aa2536ccf. The views were built at commit c6e37bc
with these changes and others still uncommitted in the work tree, which the
``MANIFEST`` notes.
The whole target took 1 minute 49 seconds at 4 threads, and a second call
built nothing.

Before this run the hand-off constraints carried the SS derates only, the
abstract and the timing models had not been read back, and the macro power
estimates were a table in the notes alone. We now write one constraint file
for each mode and corner, read the abstract back with the router's LEF
reader, compare each model's port arcs with the block's own timing of the
same paths, and generate the power table from the layout. A read-back that
fails stops the hand-off.

======================  ==========  ================================================
file                    size        contents
======================  ==========  ================================================
vaportrail.gds          325.4 MB    routed layout merged with the kit's cells
vaportrail.lef          71.6 kB     abstract, 386.1 x 193.05 um, 452 pins
vaportrail.v            42.8 MB     netlist without taps, fill and decap cells
vaportrail.spef         315.4 MB    parasitics of the routed wires
vaportrail_func_SS.sdc  213.6 kB    ``func`` at SS with the SS derates
vaportrail_func_TT.sdc  212.1 kB    ``func`` at TT
vaportrail_func_FF.sdc  216.5 kB    ``func`` at FF
vaportrail_shift_*.sdc  212-217 kB  ``shift`` at SS, TT and FF, likewise
vaportrail_SS.lib       1.14 MB     timing model at SS
vaportrail_TT.lib       1.13 MB     timing model at TT
vaportrail_FF.lib       1.12 MB     timing model at FF
trunk_report.txt        1.8 kB      clock wire by layer
macro_power.txt         0.7 kB      macro estimates and the IR drop of sign-off
lef_readback.txt        0.9 kB      the abstract as the router reads it
model_check_*.txt       2.2 kB      model arcs beside the block's timing
MANIFEST                1.4 kB      commit, DEF MD5, MD5 and size of each file
======================  ==========  ================================================

The SPEF is byte for byte the file that the timing check read before (MD5
07832255...), so the two still come from one extraction. It is now written
beside its name and renamed once whole, because the timing check reads it
while it may be rebuilt.

Later the SPEF view moved to OpenROAD's own extractor with the platform's via
resistances, because the router's extraction read setup 17.7 ps worse at SS
than sign-off's (``runs/timing_correlation.rst``). The new file is sign-off's
SPEF line for line but for its date (MD5 44ed7b55..., 407.0 MB), and took
4 minutes 20 seconds in under 1 GB. Only the SS model was written again from
it so far, and its check is in that record. The figures below are those of
the old SPEF.

Constraints by corner
---------------------

Each file is written by the timer in a session that loads its corner's
Liberty and reads the repository's constraints with that corner named, so
the derates differ as the specification gives them. At FF, for example::

    set_timing_derate -early 0.9500
    set_timing_derate -cell_delay -late -clock 1.0800
    set_timing_derate -cell_delay -late -data 1.0500
    set_timing_derate -net_delay -late 1.0500
    set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]

SS has ``-cell_delay -late 1.0900`` and the macros at 1.14, and TT a plain
``-late 1.0500``. Each of the six files was read once by hand in a fresh
session with the routed DEF and the hand-off SPEF, without a warning. The
worst slacks read there with these files alone were +9.8 ps of setup at SS
and +3.5 ps of hold at FF in ``func`` (+3.9 ps in ``shift``), against
sign-off's +29.8 ps and +4.6 ps. The gap lay in the extraction, and the
check reads sign-off's figures with the new SPEF (``runs/timing_correlation.rst``).

Abstract read back
------------------

``scripts/lef_readback.tcl`` reads the abstract with the router's LEF reader
and holds it to the routed DEF: outline and class, supply pins on M9 across
the whole block with nothing blocked on V9 or Pad above them, every signal
pin on the edge that the pin plan gives it and on a signal layer, and the
same pins with the same directions as the DEF. On the hand-off abstract::

    outline: 386.100 x 193.050 um, class BLOCK, origin 0.000 0.000
    obstructions: M1 whole, M2 whole, M3 whole, M4 whole, M5 whole, M6 whole, M7 whole, M8 whole, M9 whole
    supply: VDD POWER, 22 straps on M9, 1.600 um wide, y 1.071 to 191.979 um, x 6.880 to 371.360 um, 17.280 um apart at most
    supply: VSS GROUND, 22 straps on M9, 1.600 um wide, y 1.071 to 191.979 um, x 4.280 to 368.760 um, 17.280 um apart at most
    pins east: 172 on M4, y 45.072 to 147.936 um: ahb_haddr (12), ahb_hrdata (32), ..., rpt_data (64), ..., scan_out (16)
    pins west: 278 on M4, y 45.072 to 147.936 um: clk, cov_data (256), cov_last, cov_ready, cov_valid, rst_n, scan_en, scan_in (16)
    pins: 450 signal pins in the abstract, 450 in the DEF
    abstract read-back: passed

``make handoff-bad-lef`` moves ``cov_valid`` to the north edge in a copy
made in a temporary folder, and passes only if the read-back fails for that
reason. It does::

    FAIL pins: cov_valid is on the north edge at (190.000, 192.858), not on the west edge
    abstract read-back: 1 failures

Its first version also rewrote the pin's ``DIRECTION`` line, which holds the
letters RECT. The reader then refused the file (ODB-0292), and the target
failed, as it should, because the read-back had failed for another reason.

This abstract blocked every metal layer over the whole outline, the keep-out
included, which left the top no way to place or route in the keep-out. The
section Keep-out opening below records the abstract that replaced it.

Timing models against the block
-------------------------------

``scripts/model_check.tcl`` reads the block at one corner with the hand-off
SPEF and the same driverless constraints that the model was written from.
For each port it takes the block's worst path and works out the quantity
that the model's arc stands for: the data delay from the port less the
capture clock's arrival plus the register's check for setup and hold, and
the arrival at the port from the clock edge for the outputs. The model's
table is read at zero clock and data slew and at the 5 fF load of the
constraints. Below, each entry is model / block in ps at the worst bit of
the group, and the margin is the most the model is optimistic over all bits
(negative where it is pessimistic throughout). The ``rpt_ready`` setup path
ends at a report buffer macro and is an estimate, since the SRAM views are
typical only.

=============  =====  ================  ================  ================  ==================
port           arc    SS                TT                FF                margin SS, TT, FF
=============  =====  ================  ================  ================  ==================
cov_data       setup  -29.7 / -29.7     -40.2 / -40.2     -41.6 / -41.6     0.1, 0.1, 0.1
cov_data       hold   223.3 / 237.5     166.4 / 177.3     151.3 / 137.3     23.7, 13.6, -8.6
cov_valid      setup  19.3 / 19.3       0.3 / 0.4         -4.7 / -4.7       0.0, 0.0, 0.0
cov_valid      hold   250.2 / 232.5     181.3 / 165.3     152.7 / 139.5     -17.7, -16.0, -13.2
cov_last       setup  -43.6 / -43.7     -51.9 / -51.9     -50.2 / -50.1     -0.1, 0.1, 0.1
cov_last       hold   228.0 / 241.6     163.7 / 173.8     146.5 / 133.6     13.6, 10.1, -12.9
rpt_ready      setup  118.2 / 118.3     77.3 / 77.4       61.0 / 61.0       0.1, 0.0, 0.0 (estimate)
rpt_ready      hold   236.5 / 219.1     181.3 / 165.5     158.8 / 145.1     -17.4, -15.9, -13.7
cov_ready      late   516.8 / 562.1     375.9 / 395.3     297.1 / 316.4     45.3, 19.4, 19.3
cov_ready      early  473.2 / 451.1     347.0 / 330.7     276.2 / 263.2     22.1, 16.3, 13.0
rpt_valid      late   490.8 / 532.9     360.9 / 379.2     288.2 / 306.6     42.1, 18.3, 18.4
rpt_valid      early  455.6 / 433.7     336.8 / 320.6     269.6 / 256.6     21.9, 16.2, 13.0
rpt_data       late   492.6 / 535.1     362.5 / 380.8     288.3 / 306.9     42.5, 18.4, 18.6
rpt_data       early  419.4 / 399.7     314.6 / 299.8     254.7 / 242.7     22.0, 16.4, 13.3
ahb_hrdata     late   466.4 / 515.0     337.2 / 359.8     263.0 / 281.8     48.6, 23.0, 20.5
ahb_hrdata     early  214.0 / 212.7     159.3 / 159.0     127.2 / 126.8     10.7, 7.7, 6.2
ahb_hreadyout  late   441.6 / 479.9     319.5 / 335.5     251.8 / 265.3     38.3, 16.0, 13.5
ahb_hreadyout  early  262.6 / 249.8     190.4 / 181.3     149.5 / 142.3     12.8, 9.1, 7.2
=============  =====  ================  ================  ================  ==================

The setup arcs into the block agree within 0.1 ps at every corner. The
clock-to-output arcs do not: late ones are up to 49 ps short at SS and early
ones up to 22 ps long, in the optimistic direction for the top both times.
We read the SS block once more with its derates removed (``unset_timing_derate``
after the SPEF, by hand): then the late and early outputs of ``cov_ready``,
``rpt_valid``, ``rpt_data`` and ``ahb_hreadyout`` agreed with the model within
1.6 ps, and the input setup arcs moved 27 to 42 ps away from it. So the
model's setup arcs carry the derates and its clock-to-output arcs do not.
``ahb_hrdata`` stayed 8 to 13 ps off without derates, and the hold arcs fit
neither reading (``cov_data`` at SS: 207.1 ps without derates, 237.5 ps with
them, 223.3 ps in the model), so we gave their margins as measured and had
no explanation for them. The check's hold figures were wrong, and the models'
hold arcs agree with the block (section Model writers). *Integration* tells
the chip team to time the block flat for sign-off and to add these margins
while it works on the models.

The old record gave 415.1 ps as the SS clock-to-output of ``rpt_valid``. That
figure came from the model's early group (the one with an ``sdf_cond``) of
the layout before; the late arc of this layout is 490.8 ps.

The model check fails where a port has no arc or no path, or where the model
is of another corner. Given the FF model at SS it stopped with ``FAIL model
check: ... holds library vaportrail_FF, not one of the corner SS``, and given
the SS model without the ``rpt_valid`` pin it failed with ``FAIL model check:
rpt_valid late has no arc in the model``. It set no bound on the differences
then, and its hold figures of the block were wrong (section Model writers
below).

Macro power estimates and IR drop
---------------------------------

``scripts/macro_power.tcl`` counts the macros in the routed DEF and prices
them with the estimates of the locked limits. It takes the static IR drop
from the sign-off report only when that report judged the same DEF (by
SHA-256), and says so otherwise. From the whole sign-off run named above:

==================  ======  =====  ========  =======
macro               size    count  estimate  total
==================  ======  =====  ========  =======
fakeram_256x64      256x64  24     3.0 mW    72.0 mW
fakeregfile_128x64  128x64  8      2.5 mW    20.0 mW
fakeram7_256x32     256x32  2      1.5 mW    3.0 mW
all macros                  34               95.0 mW
==================  ======  =====  ========  =======

====  =======  ========  =====  =====  ======
rail  supply   drop      share  limit  status
====  =======  ========  =====  =====  ======
VDD   0.70 V   8.79 mV   1.26%  2%     pass
VSS   0.70 V   11.60 mV  1.66%  2%     pass
====  =======  ========  =====  =====  ======

Both drops are estimates, because the SRAM views are typical only. Sign-off
adds each estimate to the macro's own power from the workload (for a
``fakeram_256x64``, 3.1 mW from its view and 3.0 mW of estimate), so the
macros draw 224.5 mW of the 301.1 mW that the drop analysis spreads, with
each rail fed at its 22 M9 straps as ideal supplies.

Model writers
-------------

The views of this section were built from the signed DEF at commit 30cecd0,
with the changes named here uncommitted in the work tree, by the recipes of
``vaportrail.spef``, ``vaportrail_%.lib`` and ``model_check_%.txt`` in
``tools/handoff.mk``, run by hand at 3 threads with ``OUT`` in a folder of
their own. The SPEF took 5 minutes 14 seconds (407.0 MB, the same size as
before). Each corner's Liberty view was written once by the recipe's own tool
and once with ``openroad`` in its place, and ``scripts/model_check.tcl`` read
each model with the constraints written beside it.

The hold difference came from the check, not from the models. We took
``cov_data[28]`` at SS apart in the router's timer. Its worst hold path ends
at ``u_ingest.skid_data[28]$_DFF_P_/D``, and the terms are (ps)::

    capture clock at the register's CLK, late derates      326.180
    data from the port to D, early derates                  99.109
    library hold time (full report)                         -8.052
    "margin" of the same path in the JSON report             8.052
    clock reconvergence pessimism                            0.000

The port has no clock path of its own, so the early clock derate and CRPR
play no part, and the port's slew is zero on both sides without a driver. The
hold quantity is 326.180 - 99.109 - 8.052 = 219.0 ps, which is what the model
holds at zero slew (219.0 ps). The check added the JSON margin, which the
report gives as the negated library hold time on a hold path, and so read
235.1 ps. Its error is twice the hold time of the capture register, which is
why it changed sign from port to port and from corner to corner. The check
now subtracts it on hold paths. The setup margin has the register's own sign
and was right.

We then tried OpenROAD's ``write_timing_model`` in place of the router's.
It took 7 minutes and 3.4 GB a corner, against 36 to 50 seconds and
1.7 GB for the router's.
It leaves the derates out of every arc, the input checks too, and writes one
clock-to-output arc per output, which the top then uses for the early arc as
well. The router's writer therefore stays. The check now also reads a table
that gives its own indices (as OpenROAD's model does) and takes a single
clock-to-output arc for both the late and the early arc.

The most that each kind of arc is optimistic for the top, over every port,
in ps (positive: the model is better for the top than the block). "Before"
is the router's model with the old check, "after" the same model with the
mended check, and "OpenROAD" that writer's model with the mended check:

======  ======================  ======  =====  ========
corner  arc                     before  after  OpenROAD
======  ======================  ======  =====  ========
SS      input setup             0.1     0.1    41.2
        input hold              22.2    0.1    32.2
        clock to output, late   46.7    46.7   47.2
        clock to output, early  22.1    22.1   182.9
TT      input setup             0.1     0.1    22.1
        input hold              13.1    0.1    16.4
        clock to output, late   22.3    22.3   21.9
        clock to output, early  16.2    16.2   133.6
FF      input setup             0.1     0.1    18.1
        input hold              -8.1    0.1    17.8
        clock to output, late   19.9    19.9   19.5
        clock to output, early  13.0    13.0   102.7
======  ======================  ======  =====  ========

The router's late clock-to-output arcs are worst on ``ahb_hrdata`` (bit 13
at SS, bit 25 at TT and FF), its early ones at ``cov_ready`` at SS and TT and
``rpt_data[13]`` at FF. The router's input arcs agree with the block within 0.1 ps
at every corner now, hold included. Its TT and FF models were written from
the current SPEF here for the first time.

``scripts/model_check.tcl`` now fails where any arc is more than 5 ps
optimistic. On the router's SS model it ends with ten failures, all of them
clock-to-output arcs, for example::

    FAIL model check: cov_ready late: the model is 44.5 ps optimistic at cov_ready, over the bound of 5.0 ps
    FAIL model check: ahb_hrdata[*] late: the model is 46.7 ps optimistic at ahb_hrdata[13], over the bound of 5.0 ps
    FAIL model check: ahb_hrdata[*] early: the model is 11.1 ps optimistic at ahb_hrdata[14], over the bound of 5.0 ps

It fails likewise at TT and FF, and on every OpenROAD model with 18 failures.
No writer at hand passes it. So that the views are still handed over with
their comparison, ``make handoff`` now keeps each corner's report with the
check's exit at its end, and ``make timing-model-check``, which ``make
signoff`` runs after the views, fails until the models carry the derates.
The next section records how they came to carry them.

Derates and port wires in the models
------------------------------------

The hand-off was rebuilt on a new machine at commit 76d9e0f, from a flow run
that gave the signed DEF again byte for byte (MD5 3d4bec4d...), and the SS
model check failed as above. We then read the raw SS model against the block
with every ``set_timing_derate`` line taken out of the constraints. The
clock-to-output arcs then agreed within 1.4 ps, except those of
``ahb_hrdata``:

==============  =====  =====  =====  ==========  ================
port            arc    model  block  difference  wire to the port
==============  =====  =====  =====  ==========  ================
cov_ready       late   509.0  509.8  -0.8        0.6
rpt_valid       late   483.7  484.3  -0.6        0.4
ahb_hreadyout   late   433.9  434.0  -0.1        0.5
ahb_hrdata[13]  late   454.9  461.6  -6.7        5.5
ahb_hrdata[4]   early  211.1  220.0  -8.9        6.4
ahb_hrdata[25]  late                 -10.0       11.6
==============  =====  =====  =====  ==========  ================

The last column is the delay of the wire from the port's driver to the port
in the block's own path (ps, SS, no derates). The read-data outputs are
driven from buffers some way inside the west edge, and the others from
cells beside their pins. So the writer ends each clock-to-output arc at the
port's driver and leaves out the derates on the way there. Its setup and
hold arcs carry both.

The liberty view of ``scripts/handoff.tcl`` now mends both after the writer.
In the same session, it times the worst path from each clock to each output,
late and early, once with the corner's derates and once after
``unset_timing_derate``. Each ``cell_rise`` and ``cell_fall`` table of the
output's clock-to-output group is multiplied by the ratio of the two arrivals
at the driver, and the derated wire delay to the port is added. The tables
keep the writer's dependence on clock slew and load, and the setup, hold and
clock tree groups are left as written. The view fails where the model has an
arc that the block has no path for, and it scaled 472 tables of 236 arcs at
each corner. The model check compares the result with the derated block, so
it still fails where the writer's own arc differs from the block's arrival at
the driver.

``make run-timing-model-check FLOW_THREADS=4`` at commit 242e7dc (7 minutes
25 seconds for the SPEF, three models and three checks) passed at every
corner. The most that each kind of arc is optimistic for the top, in ps:

======  ======================  ======  =====
corner  arc                     before  after
======  ======================  ======  =====
SS      input setup             0.1     0.1
        input hold              0.1     0.1
        clock to output, late   46.7    2.6
        clock to output, early  22.1    3.8
TT      input setup             0.1     0.0
        input hold              0.1     0.1
        clock to output, late   22.3    0.5
        clock to output, early  16.2    3.9
FF      input setup             0.1     0.0
        input hold              0.1     0.1
        clock to output, late   19.9    -0.2
        clock to output, early  13.0    3.8
======  ======================  ======  =====

The remaining few picoseconds are on ``ahb_hrdata``, where the wire delay is
added as a constant and the driver's delay in the block depends on the
wire's resistance as well as its load. At SS::

    ahb_hrdata[*]   late   ahb_hrdata[13]      500.3     501.6      -1.3       2.6  u_rst_hclk.u_stage2/QN
    ahb_hrdata[*]   early  ahb_hrdata[4]       206.6     209.0      -2.4       3.8  u_registers.read_data_q[4]$_SDFF_PP0_/QN
    model check SS: every arc within 5.0 ps of the block on the optimistic side

The clock tree groups (``max_clock_tree_path`` and ``min_clock_tree_path``)
still give the insertion delay without derates, which is what a top's tree
builder balances against. The writer also warns that it leaves out path
exceptions with ``-through`` or ``-to`` (LPN-0006). Those of the functional
constraints are the bounds between ``clk`` and ``hclk``, so an arc of a path
that crosses the two clocks may be tighter in the model than in the block,
which errs on the safe side. The ports that the check compares agree with the
block.

The whole hand-off was then built again at commit 786f796 (``make handoff-views
FLOW_THREADS=4 SIGNOFF_REPORT=build/signoff-ir/report.json``, 1 minute 16 seconds
once the SPEF and models stood). Its MANIFEST notes uncommitted changes, which
were hint files of the mutant proofs that no view reads. The abstract read
back as before (450 signal pins, 278 west and 172 east on M4, 22 straps a rail
on M9). The macro power table took its IR drop from a sign-off run of power
and ir alone on the same DEF (``signoff run signoff/vaportrail.toml --only
power,ir -j 2``, 45 minutes 39 seconds, both passed, SIGNOFF PARTIAL since the
rest was not run): 301.1 mW in all, 224.5 mW in the macros, and drops of
1.26% on VDD and 1.66% on VSS, the release run's figures. Both are estimates,
because the SRAM views are typical only.

Keep-out opening
----------------

The specification closes the keep-out to placement and M1 to M7 of the block,
and the top places the aging monitor and thermal sensor there. The lef view
of ``scripts/handoff.tcl`` now takes the keep-out from the DEF's hard
placement blockage, which the floorplan snapped outwards to the sites and
rows, and first checks that the routed design leaves it empty below M8. It
reads every cell, every wire and via of the signal nets and every wire and
via of the supply nets, and fails on any cell, any wire on M1 to M7 and any
via whose lower metal is M7 or below. On the signed DEF (``VIEW=lef``, commit
30cecd0 with these changes, 6.5 seconds)::

    keep-out: x 202.662-260.658 um, y 62.640-111.240 um; 383797 cells, 4252958 signal and 385603 supply shapes read
    keep-out: no cell, wire or via below M8 in it, 30 supply shapes of M8 and above over it
    abstract: open over the keep-out on LVTN, LVTP, SLVTN, SLVTP, M1, M2, M3, M4, M5, M6, M7

On a copy of the DEF with a decap cell moved into the keep-out, an M2 wire
and a ``VIA34`` added to net ``_0001_``, and an M5 stripe and a
``via5_6_120_288_1_2_58_322`` added to ``VDD``, the view wrote no abstract
and exited 1 with::

    FAIL keep-out: cell FILLER_0_1003 at (230.000, 90.000) lies in it
    FAIL keep-out: signal wire _0001_ at (229.991, 84.991) lies in it
    FAIL keep-out: signal via _0001_ at (229.980, 85.983) lies in it
    FAIL keep-out: supply wire VDD at (229.940, 70.000) lies in it
    FAIL keep-out: supply via VDD at (229.940, 79.856) lies in it

The view then writes the abstract as before and replaces each obstruction
that covers the whole outline on M1 to M7 and on the threshold implants with
four rectangles around the keep-out. The implants are opened as well,
because the cells' views carry them and the block has no cell there. M8 and
M9 stay whole. The writer puts no obstruction on the cut layers, and a via
there needs metal that the obstructions already keep out.

The read-back takes the keep-out from the DEF's ``BLOCKAGES`` and checks that
M1 to M7 are blocked over the outline less the keep-out, that no obstructed
layer below M8 covers any of it, and that M8 and M9 are blocked whole. On the
new abstract::

    keep-out: x 202.662-260.658 um, y 62.640-111.240 um, 2818.6 um2
    obstructions: LVTN around it, LVTP around it, SLVTN around it, SLVTP around it, M1 around it, M2 around it, M3 around it, M4 around it, M5 around it, M6 around it, M7 around it, M8 whole, M9 whole
    abstract read-back: passed

On the old abstract it failed with 11 failures, one for each implant and
metal layer below M8::

    FAIL keep-out: M1 is blocked over 2818.6 um2 of it
    abstract read-back: 11 failures

On a copy with the west rectangle of M3 taken out and M8 cut to its southern
band it failed with ``FAIL keep-out: M3 leaves 9849.4 um2 open outside it``
and ``FAIL keep-out: M8 is not blocked whole``. A generated bad abstract for
``make check-bad-inputs`` is ready (the new abstract with M1 to M7 blocked
whole again, made by ``awk``), but it is not in the target yet.

The route from the keep-out to the safety manager is still open, because the
block uses M1 to M7 all around it and M8 and M9 over it.

Not checked
-----------

- No top-level grid or timing run has used the views. That the supply pins
  can be reached is judged from the abstract alone.
- No top level has placed or routed cells in the keep-out opening. A placer
  that takes a block's whole outline as taken may need the monitor and
  sensor placed by hand.
- The SRAMs' cells are empty in the GDS (read with KLayout), so the chip's
  merge must bring the memory layouts. The GDS's SHA-256 differs from the one
  in the sign-off report, while the DEF's matches. The GDS that sign-off read
  is not kept, so we could not compare the two.
- The trunk report in the hand-off was made by the trunk script as it stood
  in the work tree, with an uncommitted change to how trunk nets are
  counted, and reads 91.0%. The 92.4% of the pending row comes from the
  committed script. Both miss the 95% target.
- The SDC files choose their port budgets' reference pins without
  parasitics, as the timing check does. We did not check whether sign-off,
  with parasitics, picks the same pins.

Hand-off of main's layout
-------------------------

``make handoff FLOW_THREADS=4`` built the views of main's signed layout at commit 8813ed5 (the
hand-off scripts as at b57a13f) from the routed DEF of MD5 d2c11fa28142a64886b4e0f39a5b1504,
whose SHA-256 (94ed4e05...) is the one in the report of its whole sign-off run, SIGNOFF PASS
(``runs/mended_layout.rst``). The hand-off GDS is a copy of the GDS that sign-off read: its
SHA-256 (2e349aa7...) is the one in the same report. The ``MANIFEST``:

.. code-block:: text

    commit 8813ed5bf8b13c922bac6a7288d194023a9dd864
    routed DEF build/flow/results/final.def MD5 d2c11fa28142a64886b4e0f39a5b1504

    a467bf6f10015bd9124f4f18ab2c64e5    313901552 vaportrail.gds
    e356e04f41b4b7b2249562aa03165633        72961 vaportrail.lef
    07000a5309a13522dea5cba9258656b2     42804117 vaportrail.v
    b9839398adb3e7083eaf2ee50ab59f85    391272682 vaportrail.spef
    0dde98794ec0d9ad684b4d184dcf36c7      1174359 vaportrail_SS.lib
    71bcd1d0ec506b05ba05a161a09685a6      1160873 vaportrail_TT.lib
    4d518ccfebcd863aafca647ce9322e6c      1114669 vaportrail_FF.lib

(the six constraint files, the trunk report, the macro power table, the read-back and the three
model checks are listed in it too). The abstract read back: 278 pins west and 172 east on M4, 22
straps a rail on M9, the keep-out open on the implants and M1 to M7, with no cell, wire or via
below M8 in it and 30 supply shapes of M8 and above over it. The macro power table carries the
sign-off run's static IR drop (VDD 8.76 mV, 1.25%; VSS 11.6 mV, 1.66%; estimates).

``make timing-model-check`` passed at SS, TT and FF. The largest optimism of a model arc over the
block, by corner:

======  ===============================  ==========
corner  arc                              optimism
======  ===============================  ==========
SS      ``rpt_data[*]`` late             4.8 ps
TT      ``rpt_data[*]`` late             2.3 ps
FF      ``ahb_hrdata[*]`` early          1.3 ps
======  ===============================  ==========

The input setup and hold arcs are within 0.1 ps at every corner. The 4.8 ps at SS lies under the
check's 5 ps bound with 0.2 ps to spare, where the release layout's worst arc was 3.9 ps.
