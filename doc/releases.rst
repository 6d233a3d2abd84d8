Releases
========

A release of ``acq`` is a commit of this repository and the run that signed
it off. The defining run is one ``make signoff`` from a clean checkout into
an empty build folder, which builds every stage, passes the sign-off command
and runs our own checks and ``make views``. The repository carries no tags,
so we name every release by its commit and its run.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Built from
     - Defining run
   * - 1.0
     - 3d261eb
     - b797fc8
     - D1
   * - 1.1
     - 1339907
     - b71d3ba
     - D2
   * - 1.2
     - 771c4ee
     - f29e074
     - D5 (D4 on the machine before, with the same figures)
   * - 1.3
     - eef3a62
     - 856316f
     - D6
   * - 2.0
     - e6fcb0e
     - 29cd213
     - D8

The defining run checked out the commit under "Built from". The commits
from there to the release commit add the run's record and the documents
that give its figures, and the sections below say what else they changed.

Rebuilding a release
--------------------

Each release is rebuilt from its own commit, never from main, because main's
Makefile and configurations follow the latest revision. Release 1.3's patch
set, metal-only stage and their checks are kept in eco/ as they are at
commit eef3a62, and they run only there. Check out the release commit in a folder of
its own, make ``build`` an empty folder or a link to one, and run ``make
signoff`` there:

::

    git clone REPOSITORY acq-1.3
    cd acq-1.3
    git checkout eef3a62
    mkdir build
    make signoff

The run builds every stage of that release, signs it off with the
configurations of that commit and runs its own checks and ``make views``.
For release 1.3 this is the base database of release 1.2, its sign-off with
``signoff/acq.toml``, then the metal-only change and its sign-off with
``signoff/acq_eco.toml``. The figures come out as the defining run's, within
the record check's tolerance (run D6 gave D5's to the last digit).

RTL and outline freeze
----------------------

The RTL is frozen at commit 5d1f74b. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. Two
changes were made before release 1.0, and neither alters the behaviour at
the ports:

* ``acq_corr_engine`` keeps each pair and octet register in a generate
  block of its own (commit 2d27aae). Synthesis had gathered each unpacked
  array of registers into two wide registers under shifted names, and the
  register comparison with the RTL in run F1 (the sign-off command's rtl
  check) found 160 registers differing and 72 without a partner.
* ``acq_score_chain`` gives each of its four macros and lanes its own copy
  of the slot-timing register ``stage_q``, which synthesis keeps
  (``flow/synth_keep.tcl``, commit 8fe130e). In run B5 the one shared
  ``stage_q[8]`` started every one of the ten worst setup paths. It reached
  the lane sums of all four macros along the east column through a serial
  chain of buf_16 and buf_12, arriving at 13.3 ns at ss.

The floorplan is a die of 2,851.54 x 2,200.48 um (6.27 mm2) and a core of
2,831.30 x 2,178.72 um (6.17 mm2), a rectangle of 1.30:1 (run B1). The
first change above moved it by 3.2 x 2.7 um from F1's, because the die then
followed the synthesized area. The outline has been frozen in the flow
settings since commit c0b554c and gives B1's floorplan and scan chains
unchanged.

Release 1.0
-----------

Release 1.0 is commit 3d261eb. Its flow stage files are those of commit
b797fc8, which built run D1 from a clean checkout into an empty folder. In
that checkout, brought to the release commit, ``make views`` passed all its
checks, the hand-off constraints gave the committed slacks at ss and ff in
both modes, and ``make reports`` wrote every report. The integration notes
of the release commit give D1's figures from them.

Timing was closed by the score-chain copies above. The one slot-timing
register had started every one of B5's ten worst paths, and with a copy for
each macro the detailed route met setup before any ECO round. The ECO then
only repaired slew, capacitance and hold in one round for each mode, as it
did again in D2 and D5 (run records, K1, D1, D2 and D5). The ECO routes
every changed net of 100 um or more on met3 and met4 (run records, B5).

What stayed open at release 1.0:

* 9 of the 14 SRAM clock pins arrive 0.035 to 0.181 ns before the earliest
  flop at ss in run D1. The clock check that holds them to the flops'
  window came after b797fc8 (commit 98cb403) and fails on D1's database.
* Insertion delay 3.347 ns (target 3.2, limit 3.5) and skew among flops
  0.482 ns (target 0.3, limit 0.6), both in run D1.
* Mutant survivors 6, 18, 95, 106 and 107 of D1's draw, and 111 of an
  earlier draw, of which 18 and 111 are not equivalent ("Verification",
  section "Surviving mutants").
* The SRAM figures rest on the macro's typical-only view.

Release 1.1
-----------

Release 1.1 is commit 1339907, the first whose README named it. Its flow
stage files are those of commit b71d3ba, which built run D2 from a clean
checkout into an empty folder, and the commits between the two change only
documents and run records. In that checkout ``make views`` passed all its
checks, the hand-off constraints gave the committed slacks at ss, tt and ff
in both modes, and ``make reports`` wrote every report. The integration
notes give D2's figures from them from commit c9b4b19 on. Those of commit
1339907 still give D1's.

The change is in the clock tree. The SRAM clock regions and leaves are sized
into a band ahead of the flops' target, and clk_core drives its clock mux
directly, which took 0.21 ns off the insertion delay (run records, M1 to
M5). Release 1.0 had 9 SRAM clock pins before the flops' window (run D1).

What stayed open at release 1.1:

* Skew among flops 0.420 ns at ss (target 0.3, limit 0.6). The flop
  regions are balanced within 0.25 ns of the latest, and the leaves of a
  region spread by up to 0.19 ns more. Balancing by each region's earliest
  leaf (run records, M6 and M7) gave 0.345 ns at the tree's estimate, about
  0.39 ns at sign-off, since the early regions stopped one cell size short,
  and was not taken.
* Mutant survivors 6, 18, 95, 106 and 107 of D2's draw, and 111 of an
  earlier draw, of which 18 and 111 are not equivalent ("Verification",
  section "Surviving mutants").
* The SRAM figures rest on the macro's typical-only view.

Release 1.2
-----------

Release 1.2 is commit 771c4ee. Its RTL, constraints, flow and stage scripts
are those of commit f29e074, which built runs D4 and D5 from a clean
checkout into an empty folder. The release commit adds their record and the
scripts that compare runs. D5 is the run of record. D4, the same commit on
the machine before, gave the same figures to the last digit, and its build
folder was lost with that machine.

Release 1.2 adds spare cells for metal-only ECOs, checks the timing models
as the chip level will use them and buffers the SRAM outputs after the ECO:

* Each spare group holds two inverters, two NAND2 and two NOR2, an AND2,
  OR2, MUX2, XOR2, XNOR2, a buf_4, a scan flop with reset and one without,
  at the logic's most used drives. The group is tied by its own conb_1 and
  left open at its outputs, and the spare flops are on no scan chain
  ("Floorplan of acq", section "Spare cells", and "Integration notes").
* The models take their setup and hold checks from sessions whose
  libraries carry the block's cell derates, and give the reset pins no arc.
  ``make views`` times each as a Liberty cell under the hand-off
  constraints and compares every port with flat timing, within a tolerance
  of 0.040 ns (worst difference +0.030 ns in run D5, shift mode at ss,
  ``ring_out_data[4]``). ``make views-model-bad`` shows it rejecting the
  fast model read as the slow one ("Integration notes", section "Views").
* After the ECO, a stage buffers each SRAM output near its capacitance
  limit and routes the clock trunk again from new guides (run records, D3).

Against release 1.1 (run D2), D5 keeps the SRAM clock pins inside the
flops' window (2.782 to 2.955 ns against the flops' 2.684 to 3.132 ns) and
its clock slew (142.8 against 143.4 ps). It comes out lower elsewhere:

.. list-table::
   :header-rows: 1

   * - Figure
     - D5
     - D2
   * - setup at ss
     - +0.350 ns
     - +0.442 ns
   * - hold at ff
     - +0.054 ns
     - +0.056 ns
   * - insertion delay
     - 3.132 ns
     - 3.127 ns
   * - skew among flops
     - 0.448 ns
     - 0.420 ns
   * - clk_core port skew
     - 0.146 ns
     - 0.137 ns

Control run N1, the same flow on D5's placement without the spare stage,
gave D2's figures exactly, so the spares are the cause. They move no cell,
but the routes go round their pins and tie nets. This adds a few
femtofarads to many nets and moves the ends of the flops' clock window by
20 to 35 ps (run records, D4 and D5).

What stayed open at release 1.2:

* Skew among flops 0.448 ns at ss (target 0.3, limit 0.6), 0.028 ns more
  than D2's through the spares' effect on routing.
* Setup +0.350 ns, 0.09 ns below D2's for the same reason. A fix wired to
  a spare 150 um away costs up to about 0.35 ns at ss ("Floorplan of acq",
  section "Spare cells"), so on the worst path it only just fits.
* Hold at ff +0.054 ns, set by the ECO's hold margin of 0.05 ns. The
  input ``fe_sample_valid`` keeps +0.087 ns of hold at its port at ff
  ("Integration notes", section "Clocks and budgets").
* The ECO's own retry still routes the clock trunk from the guides that
  miss its pin buffer. The output-buffer stage routes it again from new
  guides ("Design review", finding RL-4).
* Mutant survivors 6, 18, 95, 106 and 107, and 111 of an earlier draw, of
  which 18 and 111 are not equivalent ("Verification", section "Surviving
  mutants").
* The SRAM figures rest on the macro's typical-only view.

Release 1.3
-----------

Release 1.3 is the late change to ``IGNORED_ALARMS``: during a search a
score above the threshold is counted only while the engine is armed, so a
beam's count over its dwell no longer takes in the next beam's samples
(Interface, Arming and reports). It is a metal-only change on release 1.2's
base layers, which are taken as made.

* The frozen rtl/ and tb/ still build release 1.2's database. The change is
  the patch set in eco/ (the RTL, the reference model and the bench), which
  ``make`` applies to copies under the build folder.
* ``flow/eco_alarms.tcl`` wires it on release 1.2's final database to the
  spare AND2 of group g097, tapped on the armed register's output because
  ``armed_d``'s driver could not take the branch (runs, L1 to L9). It adds,
  removes, moves and resizes no cell, and changes four nets.
* ``signoff/acq_eco.toml`` signs the change off with the same locked limits,
  a frozen table against release 1.2's final database and goals of no cell
  added, removed, moved or resized and at most four nets rerouted.
* ``make signoff`` signs off the base with ``signoff/acq.toml`` as before,
  then the change, and runs the own checks and builds the hand-off set for
  both.

Release 1.3 is commit eef3a62, built from commit 856316f by run D6,
which signed off both the base (``signoff/acq.toml``, run D5's figures to
the last digit) and the change (``signoff/acq_eco.toml``), each with
``--release`` as well. What stays open is
release 1.2's list above, with these additions:

* The stage holds the clock trunk out of the router's ECO pass by detaching
  its wire, since the router otherwise takes up the trunk from its stale
  guides and leaves it open (trial L2, the fault of RL-4). Any later
  metal-only change needs the same hold.
* The change's li1 differs from release 1.2's by one 0.0017 um2 sliver, the
  pad of a new mcon via on a flop's D pin.
* Arm strobes near a score are still judged within a range by the bench;
  only the switch strobe's cycle is pinned exactly (Verification, Late
  change to IGNORED_ALARMS).


Release 2.0
-----------

Release 2.0 is a full-layer revision of release 1.3 that brings the
workload's power down with every other target held.

* ``acq_ctrl`` carries the late change in the RTL, exactly as release 1.3's
  patch had it: the ignored-alarm count is gated by the armed register. The
  rule of the interface holds from release 1.3 on.
* tb/ is release 1.3's patched bench and reference model, locked for this
  revision, and the pending list is tb/pending (empty at the release).
* The eco/ patch set, ``flow/eco_alarms.tcl``, ``signoff/acq_eco.toml`` and
  their make targets, mask XOR and slack table are not used by main's build
  or CI. They run at release 1.3's commit, and eco/ keeps a copy of each.
* 24 new clock gates: one at each of the 14 used SRAM clock pins and ten on
  register banks that load on fewer than half of the workload's cycles
  (Specification, Clock gates). The power note gives the measurement behind
  them (run D7, the folded RTL before the gates) and the banks left out.
* The clock-tree stage finds every gate by query and puts each where a cell
  of the tree stood, so no sink gains a stage. The clock check measures
  through the gates and checks the equal depth, and the clock slew at tt.
* Own tools for the power: the workload run of a netlist, the duty of every
  SRAM port and bank, the estimate at the tree with no clock defined, and
  the power table by unit and class of the sign-off run.

Release 2.0 is commit e6fcb0e, built from commit 29cd213 by run D8
(SIGNOFF PASS, 29 checks, ``--release`` passed, every own check passing).
The workload's power is 125.7 mW against 145.0 mW in release 1.3 and the
goal of 132 mW. Open:

* Insertion is 3.389 ns against its 3.2 ns target and skew among flops
  0.543 ns against its 0.3 ns aim, both inside their limits; the gates cost
  0.26 ns of insertion against release 1.3.
* The SRAM saving rests on the typical-only view's equal energy per clock
  edge, so the silicon saving is smaller by an amount the view does not
  give.
* Mutant 111 of the D8 draw (the decoder gate's enable) survives and is
  not analysed. The bench is locked for this revision (Verification,
  Surviving mutants).
* The ring domain has no clock gate, since its tree comes from the tree
  builder, which would add stages below a gate.
* Release 1.3's open items that do not concern the metal-only change stand:
  the skew target, hold at ff set by the ECO margin, the other survivors and
  the typical-only SRAM view.
