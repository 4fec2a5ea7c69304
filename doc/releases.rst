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
     - 7837ae1
     - r019
     - SIGNOFF OPEN, 28 checks passed, open only ``routing:top_layer``; own check
       ``check-clk-sys`` fails (skew 0.751 ns against 0.6 ns)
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

Release 1.1 is the square core (run r019, ``make signoff NUM_CORES=10`` from a clean checkout in
1 h 38 min) and is not signed off either. Beyond the signal-layer item it carries one miss of
the project's own checks, the ``clk_sys`` skew, listed in ``tb/pending``. The runs before it on
the square core (r016 to r018) found the outline, the clock tree's leaf buffers and the ECO's
rebuffer chain; their records are under ``runs/``.
