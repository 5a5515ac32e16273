CI time
=======

CI runs ``.ci/run`` on a clean checkout: the test command (``make test``), the flow at full size
through detailed routing, fill and the GDS, and our checks of the placed and the routed design.
The last whole run we recorded (commit b0c65ae, empty build) took 3,501 s. There the test command
ran beside the flow on four jobs and took 3,489 s, and every check after the flow waited for the one
before it: route check 129 s, supply check 275 s, timing check 786 s, equivalence 231 s, early
sign-off run 568 s, then the floorplan, trunk, Vt-mix, broken-input, scan and reset checks. About
2,600 s of it came after the flow.

Cause
-----

We timed the test command by itself in a clean clone at commit f93b705 on four jobs, with the
machine already loaded by other runs (14 to 15 of 15 cores busy): the model check took 84 s, the
unit benches 137 s and the sign-off part 1,378 s (bench 303 s, coverage 332 s, mutants 1,374 s).
Within the mutants check, one single-threaded proof step takes about 7.5 minutes before the mutant
runs begin, so more jobs only shorten what follows it. On that clone the early run of the placed
design took 1,048 s at its default job count. Most of that is an audit of each mode at SS, which
runs single-threaded for about 11 minutes. Everything after the flow was serial, so the checks of
the routed design added their sum to the run, not the longest of them.

Fix
---

- The test command starts first and runs as ``make -k -j 2 -O test SIGNOFF_JOBS=5``. Its
  sign-off part now comes first in ``test``, so the model check and unit benches run beside it
  instead of ahead of it.
- The flow is split into ``make place`` and ``make final``. Once placement is done, the floorplan
  check, the early run (``EARLY_JOBS``, three modes and corners at a time), the reset check and the
  equivalence inputs that need only the RTL (``make equiv-inputs``) run beside the clock tree and
  routing.
- After the flow, five lanes run side by side: the timing check, equivalence then scan, route
  check then routed floorplan, trunks and Vt mix, the supply check, and the broken-input checks.
  ``make timing-check`` times its four modes and corners side by side, one thread each
  (``TIMING_JOBS``), after the parasitics are written.
- Each step writes its own log and status to ``build/ci``. A step that leaves no status fails.
  When placement fails, its checks wait for the flow, so that only one make call runs flow stages.

The router's own timer was not used for the timing check, because it has no ``check_timing``,
which the script needs for unconstrained endpoints. The script is run by the same timer as before,
so each mode and corner gives the same result as a serial run.

Measured run
------------

The whole new ``.ci/run`` ran once in a fresh clone of f93b705 with these changes copied in, an
empty build folder and an empty HOME. It passed: 15 passed, 1 open (trunks, listed in
``signoff/pending``), 0 failed, in 3,310 s. The machine was shared throughout. Another flow, a
router run, three equivalence proofs and a sign-off timing run were going at the same time, so the
one-minute load averaged 17.1 on 15 cores, and half of the 5-second samples showed 14 or more cores
busy. A 5-second sampler of the CI process tree saw at most 12.4 cores and 24.2 GB resident. Under
this load the flow itself took 2,543 s against 915 s before: clock tree 14 min 43 s, global route
6 min 54 s, detailed route and repair 10 min 26 s. So the total mostly reflects the shared machine.

==================  =========  =========  ================  ====================================
step                before s   after s    after starts at   after, threads
==================  =========  =========  ================  ====================================
test command        3,489      1,628      0                 5 jobs, 4 for unit benches
place                          514        0                 8
final               915        2,029      514               8
floorplan           37         57         514               1
early               568        2,089      571               3 jobs
reset               < 1        1          514               4
equiv inputs                   339        515               4
route check         129        228        2,543             1
supply check        275        350        2,543             1
timing check        786        612        2,543             4 for SPEF, then 4 x 1
equivalence         231        142        2,543             4
scan                285        620        2,685             4
routed floorplan               98         2,771             1
trunks              30         21         2,869             1
Vt mix              27         32         2,890             1
bad inputs                     767        2,543             1
total               3,501      3,310
==================  =========  =========  ================  ====================================

The "before" figures come from the run at b0c65ae, on a machine with less load. The "after" column
is one run at f93b705, made under the load described above. From the SPEF time stamps, the
parasitics took about 51 s and the four timing runs together about 9 minutes. The timing check
lines of that run::

    setup/func/SS: worst slack 12.1 ps, total negative slack 0.0 ps
    hold/func/FF: worst slack 4.1 ps, total negative slack 0.0 ps
    setup/shift/SS: worst slack 5494.8 ps, total negative slack 0.0 ps
    hold/shift/FF: worst slack 3.9 ps, total negative slack 0.0 ps

What is left
------------

After the flow, the longest lane is the broken-input checks (767 s). They run the route and supply
checks again on full-size broken copies, one after another, and splitting them is the next step.
The early run at three jobs took twice as long as at its default, but it ended at 2,660 s, before
the checks of the routed design. We did not repeat the run on an idle machine, so the 30-minute
aim is neither shown nor ruled out. From the step times, the flow (915 s when idle) plus the
longest lane after it comes to under 30 minutes. The lock check was not applicable in the clone,
because the locked limits are not laid beside it there.

CI of the landed change
-----------------------

CI ran ``.ci/run`` on a clean checkout of commit 9da0ed1, the first one with these changes on
main, and passed in 1,975 s (32.9 minutes), against 2,493 s at bc7fbe6 and 3,501 s at b0c65ae
before the split. Only the total is reported to us for that run, not its step times, and we did
not measure the load of the machine that ran it. The aim of 30 minutes is missed by 2.9 minutes.
The broken-input lane after the flow is still the first candidate for the rest.

CI of the release commit
------------------------

CI ran ``.ci/run`` on a clean checkout of commit 9e60f70, the commit tagged ``v1.0``, and passed in
1,726 s (28.8 minutes). That commit changes no step of ``.ci/run`` against 9da0ed1, only documents,
records and the hand-off scripts, which CI does not run, so we put the 249 s between the two runs
down to the load of the machine that ran them. Only the total is reported to us, as before. The aim
of 30 minutes is met by this run and missed by the one before, so the CI time is near the aim
rather than safely inside it, and the broken-input lane remains the first step to split if it
grows.

A fresh clone of commit 52472f3 ran ``.ci/run`` here from an empty build folder, with an empty
HOME, on a machine that had only a finished sign-off run behind it. It passed in 1,112 s (18.5
minutes): 15 steps passed and the trunk report was open as listed. Its step times in seconds were
place 155, final 554, early 664 (from the placed design, beside the flow), test 648 (from the
start), floorplan 26, route check 92, supply check 190, timing check 399, equivalence 70, routed
floorplan 57, trunks 14, Vt mix 15, broken inputs 358 and scan 333. So on an idle machine the
whole run stays well inside the aim. The CI service's 1,726 s and 1,975 s were likely longer for
the load of its machine, which we did not measure.

The model-checker proofs of the surviving mutants (``make formal``) joined the test command at
commit 0d162d5. Fresh clones ran ``.ci/run`` here, with an empty HOME: 850b2e8 (proofs of 20 and 30)
passed in 1,123 s with the test step at 625 s, and 0078281 (proofs of 20, 30 and 104) passed in
1,216 s with the test step at 688 s and final at 620 s, both with 15 steps passed and the trunk
report open as listed. Commit ef410b3, with the cover run of the report-flow proof added, passed
in 1,239 s in the same way. The proofs add about 16 s of the test step's time when run alone on ten
jobs. We did not repeat either run, so the rest of the 93 s between them is not split into the
change and the machine's load.

The proofs of mutant 97 (the lane miter, the stream and hub proofs and the probe's two bench
builds) joined ``make formal`` at commit 87fcb15. A fresh clone of 495f274 ran ``.ci/run`` here
from an empty build folder, with an empty HOME, and passed in 1,176 s (19.6 minutes): 15 steps
passed and the trunk report was open as listed. The test step took 1,064 s, place 154 s, final
597 s and the early run 745 s; the checks after the flow started at 751 s, and the last of them,
the timing check, ended at 1,171 s, so the test step still ends before the total. ``make -j 4 formal`` alone took 5 min 32 s, of it the lane miter 281 s and the two bench
builds with the probe. A first run of 24b0b49 was stopped by hand: with three racing engines the
stream proof's runs printed their answers and did not exit under make's job server
(``runs/mutant_survivors.rst``).

The sequencer index proof joined ``make formal`` at commit 71c30da, and the stream proof of mutant
97 left it for a CI step of its own with a budget of 900 s. A fresh clone of 0d0dda1 ran
``.ci/run`` here from an empty build folder, with an empty HOME, and passed in 1,698 s (28.3
minutes): 15 steps passed, and two were open as listed in ``signoff/pending``, the trunk report and
the stream proof, which gave no answer in its 900 s. The test step took 1,221 s, place 164 s, final
684 s and the early run 784 s. The checks after the flow started at 1,172 s, and the last of them,
the scan check, ended at 1,679 s. For its first 12 minutes the run shared the machine with an
unrelated proof run of one core.

CI of the mended design
-----------------------

A fresh clone of commit b633235 (the mended RTL and constraints, the 12-run bench, the reset
release check and the feeder sizing of the clock tree) ran ``.ci/run`` here from an empty build
folder, with an empty HOME and no other work on the machine, and passed in 2,078 s (34.6
minutes): 16 passed, 2 open as listed (trunks; the stream proof of mutant 97, stopped at its
900 s budget), 0 failed. The flow took 483 s (placement 129 s, the rest 354 s), and the test
command ended last at 2,074 s, 376 s later than at 0d0dda1, mostly in its model-checker proofs
(the sequencer's array-read controls took 18 minutes). The clone of the commit before it failed
the early run, because sign-off's SDC check asked for a budget of ``hresetn``, which the
configuration now gives. The aim of 30 minutes is missed by 4.6 minutes.


CI of the clock-repaired layout
-------------------------------

A fresh clone of commit 6c39c3b (the clock repair on the routed wires, the hold margin after it
and the timing check that reads the parasitics first) ran ``.ci/run`` here from an empty build
folder with an empty HOME and passed in 2,292 s (38.2 minutes): 16 passed, 2 open as listed
(mutant-97-stream at its 900 s budget; trunks), 0 failed. Its flow rebuilt main's DEF byte for
byte (MD5 d2c11fa28142a64886b4e0f39a5b1504): placement 162 s, the rest 574 s. The test command
ended last at 2,288 s. For its first 25 minutes a run of sign-off's clocks, slack and electrical
checks shared the machine. The aim of 30 minutes is missed by 8.2 minutes.

CI of the signed layout
-----------------------

A fresh clone of commit ed77afa (main with the records of its whole sign-off run) ran
``.ci/run`` here from an empty build folder with an empty HOME, with no other work on the
machine, and passed in 2,111 s (35.2 minutes): 16 passed, 2 open as listed (mutant-97-stream at
its 900 s budget; trunks), 0 failed. Its flow rebuilt the signed DEF byte for byte (MD5
d2c11fa28142a64886b4e0f39a5b1504): placement 122 s, the rest 418 s. The checks after the flow
started at 1,103 s, and the test command ended last at 2,111 s. The aim of 30 minutes is missed
by 5.2 minutes.
