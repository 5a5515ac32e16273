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
same paths, and generate the power table from the layout. A read-back or a
model check that fails stops the hand-off.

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

The abstract blocks every metal layer over the whole outline, the keep-out
included. That leaves the top no way to place or route in the keep-out
through the abstract, which stands as an open item in *Integration*.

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
them, 223.3 ps in the model), so we give their margins as measured and have
no explanation for them. *Integration* tells the chip team to time the block
flat for sign-off and to add these margins while it works on the models.

The old record gave 415.1 ps as the SS clock-to-output of ``rpt_valid``. That
figure came from the model's early group (the one with an ``sdf_cond``) of
the layout before; the late arc of this layout is 490.8 ps.

The model check fails where a port has no arc or no path, or where the model
is of another corner. Given the FF model at SS it stopped with ``FAIL model
check: ... holds library vaportrail_FF, not one of the corner SS``, and given
the SS model without the ``rpt_valid`` pin it failed with ``FAIL model check:
rpt_valid late has no arc in the model``. It sets no bound on the
differences, which it only reports.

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

Not checked
-----------

- No top-level grid or timing run has used the views. That the supply pins
  can be reached is judged from the abstract alone.
- The SRAMs' cells are empty in the GDS (read with KLayout), so the chip's
  merge must bring the memory layouts. The GDS's SHA-256 differs from the one
  in the sign-off report, while the DEF's matches. The GDS that sign-off read
  is not kept, so we could not compare the two.
- The trunk report in the hand-off was made by the trunk script as it stood
  in the work tree, with another engineer's change to how trunk nets are
  counted, and reads 91.0%. The 92.4% of the pending row comes from the
  committed script. Both miss the 95% target.
- The SDC files choose their port budgets' reference pins without
  parasitics, as the timing check does. We did not check whether sign-off,
  with parasitics, picks the same pins.
