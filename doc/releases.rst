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
routed database) is not made. Run r022 built the ECO on release 1.1's rebuilt database (identical
to run r021's) with commits 38fd114 to 747e415 of the ECO's sources and scripts: its sign-off,
``kokum_cp-eco1``, gave SIGNOFF FAIL with 27 checks passed, failed on setup (-0.865 ns at the slow
corner on the counter's carry chain), clock slew at 24 new clock pins and the signal-layer item
(listed as a ``tool:`` row for ``kokum_cp-eco1`` only after the run). Equivalence, the frozen
check, DRC and LVS passed. No release run followed (record ``runs/r022_eco1.rst``).
