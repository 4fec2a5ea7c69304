==================
Kokum-CP Releases
==================

A release is a commit of this repository whose clean ``make signoff`` run is recorded under
``runs/``, followed by ``make signoff SIGNOFF_FLAGS=--release`` on the same build. Tags are not
kept in the repository, so this list is the record of each release: its commit, the run that
built it, and the verdicts of both sign-off runs.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - Recorded run
     - Release run
     - Outline
   * - 1.0
     - cccdb38 (built from ad99124, whose flow is that of 91211ec)
     - r013
     - SIGNOFF OPEN, 28 checks passed, open only ``routing:top_layer`` (row starting ``tool:``)
     - SIGNOFF FAIL, 29 passed, all 21 recorded figures repeated, failed only
       ``routing:top_layer``
     - core 1,729 x 2,045 um, die 2,800 um (7,840,000 um\ :sup:`2`)
   * - 1.1
     - 84cba0a
     - r021
     - SIGNOFF OPEN, 28 checks passed, open only ``routing:top_layer``; every own check passes
     - SIGNOFF FAIL, 29 passed, all 21 recorded figures repeated, failed only
       ``routing:top_layer``
     - core 1,912.80 x 1,912.68 um, die 2,666 um (7,107,556 um\ :sup:`2`)
   * - 1.2
     - 7b00746 (release 1.1's sources of 84cba0a, the ECO's patches and scripts)
     - r025
     - ``kokum_cp-eco1``: SIGNOFF OPEN, 29 checks passed, open only ``routing:top_layer``;
       ``frozen`` and ``equiv`` pass; every own check passes on the ECO's database
     - ``kokum_cp-eco1``: SIGNOFF FAIL, 30 passed, all 21 recorded figures repeated, failed only
       ``routing:top_layer``
     - release 1.1's
   * - 1.3
     - 9414ac4
     - r028
     - SIGNOFF OPEN, 28 checks passed, open only ``routing:top_layer``; every own check passes
     - SIGNOFF FAIL, 29 passed, all 21 recorded figures repeated, failed only
       ``routing:top_layer``
     - release 1.1's
   * - 1.4
     - 507ab9b
     - r030
     - SIGNOFF OPEN, 28 checks passed, open only ``routing:top_layer``; every own check passes
     - SIGNOFF FAIL, 29 passed, all 21 recorded figures repeated, failed only
       ``routing:top_layer``
     - release 1.1's
   * - 1.5
     - 208bb30
     - r032
     - SIGNOFF OPEN, 28 checks passed, open only ``routing:top_layer``; every own check passes
     - SIGNOFF FAIL, 29 passed, all 21 recorded figures repeated, failed only
       ``routing:top_layer``
     - release 1.1's

Release 1.0 is not signed off. Its only open item is the signal-layer limit, which the sign-off
command cannot judge on a chip with bond pads, because the kit draws them on TopMetal2. A release
allows no open item, so the release run fails on that item alone, and the project's own
``check-signal-layers`` stands in for it. The run record is ``runs/r013_clean_signoff.rst``,
section Release run. It was tagged ``v1.0`` outside the main branch.

Run r014 (commit ddca9f9, recorded on 15e954e) repeated release 1.0's verdicts with a shorter
``make signoff`` and was not made a release.

Release 1.1 is the square core (run r021, ``make signoff NUM_CORES=12`` from a clean checkout in
1 h 36 min) and is not signed off either. Its only open item is the signal-layer item, and every
one of the project's own checks passes. The runs before it on the square core (r016 to r020)
found the outline, the clock tree's leaf buffers, the ECO's rebuffer chain and the port 0
sampling flops under R2. Run r019 (commit 7837ae1) was first recorded as release 1.1 with
``check-clk-sys`` failing at a skew of 0.751 ns, and its release run also failed only on the
signal-layer item. Run r021 replaces it, with the same outline, RTL and constraints.

Release 1.2 (ORDER_ERRORS and the identifier 0x4B435032 by a functional ECO on release 1.1's
routed database) is commit 7b00746, built by run r025: ``make signoff NUM_CORES=12`` from a clean
checkout in 2 h 01 min, which built and signed off release 1.1 and then the ECO. The ECO's
recorded run gave SIGNOFF OPEN with 29 checks passed and open only the signal-layer item, and its
release run (``make signoff SIGNOFF_FLAGS=--release`` on the same build, 58 min 41 s for both
levels) SIGNOFF FAIL with 30 passed, all 21 recorded figures repeated, failed only on that item.
Like releases 1.0 and 1.1 it is therefore not signed off, for the same single tool row, and
release 1.1's open items stay in it, since they are in the frozen base. Release 1.1 rebuilt in
the same run is not run r021's database (its detailed route differed; run r025 record, section
Release 1.1 in this build): its recorded run gave SIGNOFF OPEN with 28 passed (setup +0.078 ns)
and its release run SIGNOFF FAIL with 29 passed and all 21 figures repeated, failed only on the
same item. The record is ``runs/r025_eco1_clean.rst``.

Run r022 built the ECO first and failed on setup (-0.865 ns on the counter's carry chain) and on
clock slew at 24 new clock pins (record ``runs/r022_eco1.rst``). Run r023 stopped in the ECO's
repair round (RSZ-3006), and run r024 (commit 603ed65) gave the same verdicts as run r025 but
compared the ECO's IR drop with itself and lost its build with the machine before its release
run (both in the record of run r025, section Runs before it).

Release 1.3 is a new layout of the whole RTL, which holds release 1.2's logic and the repaired
sorting queues and merge (commit 9414ac4, run r028: ``make signoff NUM_CORES=12`` from a clean
checkout in 1 h 29 min). Its recorded run gave SIGNOFF OPEN with 28 checks passed and open only
the signal-layer item, with every own check passing, and its release run (26 min 21 s on the same
build) SIGNOFF FAIL with 29 passed and all 21 recorded figures repeated, failed only on that item.
It is not signed off either, for the same single tool row. It keeps one stated figure short: the
quiet interval Q holds only for traffic that fills no sorting queue (Kokum-CP Interface, section
Quiet interval). Runs r026 and r027 built two drafts of the repair and were stopped before routing
ended. The record is ``runs/r028_clean_signoff.rst``.

Release 1.4 is a new layout of the RTL with the sorting queues and merge repaired for singles
behind a waiting configuration packet and for the quiet interval of a backed-up port (commit
507ab9b, run r030: ``make signoff NUM_CORES=12`` from a clean checkout in 2 h 01 min). Its recorded
run gave SIGNOFF OPEN with 28 checks passed and open only the signal-layer item, with every own
check passing, and its release run (on the same build) SIGNOFF FAIL with 29 passed and all 21 recorded figures repeated,
failed only on that item. It is not signed off either, for the same single tool row. It keeps every stated figure, the quiet
interval Q included. Run r029 built the same RTL before two bench cases and the macro-pin fix and
failed on mutants and on two electrical pins. The record is ``runs/r030_clean_signoff.rst``.

Release 1.5 is a new layout of the RTL with the sorting queues' floors and the merge rule that
uses them, so both ports at line rate lose no single whatever offsets the table holds within the
settings rules (commit 208bb30, run r032: ``make signoff NUM_CORES=12`` from a clean checkout in
2 h 34 min). Its recorded run gave SIGNOFF OPEN with 28 checks passed and open only the
signal-layer item, with every own check passing (setup +0.043 ns, hold +0.0214 ns). Its release run (34 min 14 s on the same build)
gave SIGNOFF FAIL with 29 passed and all 21 recorded figures repeated, failed only on that item.
It is not signed off either, for the same single tool row. It breaks one stated figure, the lone
burst bound of Kokum-CP Interface: a single of the other port within the bound can be merged
behind later burst singles, since its floor let the burst singles before it leave during the
hold-off and the rest then went at the hold-off's end (design review case P6). The bench case of
that fault, added after the release, fails on its RTL. Run r031
built the same RTL first and stopped in global routing with 14 overflows. The record is
``runs/r032_clean_signoff.rst``.

The RTL after release 1.5 mends that fault and is in no release. Its latest layout, run r039,
``make signoff NUM_CORES=12`` from a clean checkout with the flow of commit 9fb74aa, gave SIGNOFF
OPEN with 28 checks passed, open only on the tool row: setup +0.155 ns at the slow corner and hold
+0.0598 ns at the fast corner. No release run followed. Runs r034, r035 and r038 before it failed on
setup (by 0.310, 0.259 and 0.0104 ns), runs r034 and r035 also on one open net of the register
file, and run r034 on hold; runs r036 and r037 ended without a verdict. The record is ``runs/r039_signoff.rst``.
