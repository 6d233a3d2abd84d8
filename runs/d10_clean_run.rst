D10: the defining run of the code, hand-off and slew repairs
=============================================================

Start: commit 7a238cf, cloned beside the project's own checkout, with
``build`` a link to a new, empty folder under /var/cache, then ``make signoff
SIGNOFF_ARGS=--record`` with 8 threads for every OpenROAD stage, at 04:40.
The sign-off of acq ended at 07:42 with SIGNOFF PASS, and that of acq_100 with SIGNOFF OPEN (27 passed, open: slack, which tb/pending lists).

::

    PASS  lvs          10 of 10 items passed, 955 s
    PASS  drc          3 of 3 items passed, 1637 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check is not applicable in a checkout beside the project's own
(no lock folder there), as in run D8; ``signoff lock`` passes in the
project's checkout. runs/signoff.csv is D10's record.

Causes and fixes
----------------

Codes. The specification built every chip from two consecutive bits of one
m-sequence. Decimation by two maps a binary m-sequence onto a shift of
itself, so both bits of a chip are shifts of the same sequence, and the
codes of pilots P9 to P16 matched the field 509 symbols away at 35 to 60%
of a full match. A field armed 200 samples ahead then scored 8% of its peak
1,018 samples before its end, the search there confirmed the transform and
the Walsh peak, and the lock ended the arm before the field arrived. Chip
t of block b now takes v = 2 u(28 b + t) + w(28 b + t) from the preferred
pair x^11 + x^2 + 1 and x^11 + x^8 + x^5 + x^2 + 1, in the code ROM, the
search's chip generator (two 11-bit registers stepping once a chip), the
model and the specification. ``make code-check`` on a noise-free field
(pilot parts of 40 LSB, zero outside):

.. list-table::
   :header-rows: 1

   * - Largest figure more than 3 samples from E, over the field values
     - single sequence (tests/cases)
     - preferred pair
   * - score, of the peak (18,375)
     - 9.44%
     - 2.54%
   * - transform peak of a search, of the field's own (13,971,825)
     - 22.3%
     - 15.1%
   * - Walsh peak of a search, of the field's own
     - 4.4%
     - 1.3%

``make threshold-study`` (600 frames at each SNR, seed 11, a total level
of 30 LSB rms, thresholds 250, 1,000,000 and 40, armed 200 samples before
each field) gives the frames locked at their own end with their field:

.. list-table::
   :header-rows: 1

   * - SNR
     - single sequence
     - preferred pair
   * - -10 dB
     - 595 (1 one sample off, 4 missed)
     - 593 (5 one sample off, 2 missed)
   * - 0 dB
     - 582 (18 early)
     - 600
   * - +5 dB
     - 462 (138 early)
     - 600
   * - +10 dB
     - 378 (222 early)
     - 600
   * - +20 dB
     - 316 (284 early)
     - 600

The bench's ``high_snr`` run gained a second part with ten such fields. On
the single-sequence codes in both the RTL and the model it fails with two
fields locked 1,018 samples early (Verification, Runs), and it passes on the
new codes.

Hand-off constraints. The functional constraints read the period, crossing
bound and port delays from the environment, and the hand-off rewrite copied
those reads, so a plain session stopped at the sixth line and a session with
another grade's variables timed the block at that grade without a warning.
The rewrite now writes each grade's figures in as numbers and refuses a
copy that still reads the environment, the check and the model check run
their hand-off sessions without the project's variables, and
``views-sdc-env-bad`` shows the check failing on a copy of the old kind.

SRAM address slew. The flow's copy of the SRAM view dropped the 0.04 ns
entries on the assumption that the view's default of 0.5 ns would then hold.
OpenSTA applies no library default to a macro input: on a placed database
the pins reached 1.286 ns at ss with no violation counted, and run D8 read
1.004 ns at sign-off. The copy now bounds the pins at 0.5 ns, repair holds
them, and ``make check-sram-slew`` reads every address and mask pin on the
sign-off parasitics of each corner after the last ECO.

Trials
------

V1 was main before the repairs, timed at 100 MHz, to global route:
-0.50 ns of setup at 10 ns after the global-route repair, no overflow, and
126.58 mW at the tree (``make power-cts``, 90 MHz workload). The 100 MHz
grade is deferred, so the layout is now timed at 90 MHz (``FLOW_GRADE``),
and repair sizes the paths for that period only. V2 was a ``make signoff`` of commit 974a77e, whose stage
inputs equal D10's, run as a rehearsal on the old bench. Its structure
check failed on the ``[[allow]]`` entry for the constant outputs
``ctl_report_data[30]`` and ``[31]``, which match nothing since the report
queue's output stage loads them from entries without reset. Run D9, a
clean ``make signoff`` of commit ce3b69a with that entry, was then stopped in
its functional ECO, and D10 started from the commit that drops it. Run
against V2's databases with D10's bench and configuration, gatesim passed
24 of 24, structure 6 of 6 and power read 128.79 mW. V2's ``acq_100`` run
missed setup at 10 ns by 0.485 ns on 29 endpoints, the worst from
``u_core_reset_sync.sync_q`` to the enable of ``u_score_chain.u_score_gate``,
which the pending row covers. D9's databases
matched V2's stage for stage (global route WNS, detailed-route wire
length).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - D10
   * - to global route
     - 15 min
   * - detailed route
     - 35 min
   * - functional ECO (one round)
     - 58 min
   * - shift-mode ECO (one round)
     - 32 min
   * - from the clone to the GDS
     - 2 h 28 min
   * - the whole ``make signoff``
     - 3 h 2 min to the acq verdict

The functional ECO met timing in one round (``eco: func mode met after 1
rounds``) from +0.335 ns of setup, +0.035 ns of hold and 123 pins over a
slew limit after detailed routing, most of them SRAM address pins at the
new 0.5 ns bound.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - D8 (release 2.0)
     - D10
   * - setup at ss, tt, ff (ns, functional)
     - +0.218, +2.139, +2.615
     - +0.626, +2.080, +2.580
   * - hold at ss, tt, ff (ns, functional)
     - +0.292, +0.121, +0.054
     - +0.248, +0.113, +0.052
   * - hold at ss, tt, ff (ns, shift)
     - +0.143, +0.121, +0.054
     - +0.311, +0.128, +0.052
   * - insertion at ss (ns, own check; target 3.2, limit 3.5)
     - 3.389
     - 3.092
   * - skew among flops at ss (ns, own check; aim 0.3, limit 0.6)
     - 0.543
     - 0.472
   * - SRAM clock pins at ss (ns) against the flops' window
     - 2.905 to 3.162 in 2.846 to 3.389
     - 2.683 to 2.939 in 2.621 to 3.092
   * - clock slew at tt (ps, sign-off; limit 150)
     - 146.7
     - 133.4
   * - worst slew at an SRAM address pin, ss, tt, ff (ns, sign-off parasitics)
     - 1.004 at ss
     - 0.370, 0.225, 0.152
   * - hold buffers (share of cell area)
     - 0.26%
     - 0.24%
   * - cells at synthesis, placed
     - 75,252, 88,066
     - 76,250, 89,418
   * - cell area (um2)
     - 715,247
     - 727,315
   * - wire length (um)
     - 3,115,419
     - 3,207,267
   * - power on the workload (mW, tt; SRAM, clock tree, flops, logic)
     - 125.74 (23.11, 12.68, 23.05, 26.90)
     - 128.79 (23.11, 14.29, 23.44, 27.95)
   * - IR drop (VDD)
     - 0.800 mV
     - 0.800 mV

The layout carries the RTL changes of the 100 MHz work (report queue output
stage, score-chain source selects, frequency-search store enables) and its
clock tree (three trunks, SRAM regions on drivers of their own). The tree
brings insertion under its 3.2 ns target and the clock slew down by 13 ps,
at 1.6 mW more clock power, and the 90 MHz timing gains 0.41 ns of setup.
Power rises by 3.05 mW and stays under the 132 mW goal.

Own checks
----------

The own checks of the 90 MHz grade were run with the recipe's make targets
on a copy of D10's build from the same commit, at 07:44 to 08:12, while
the run signed off acq_100. The copy was made so that they would finish
before the session's end. All passed (exit 0):

* clock check at ss and tt (insertion 3.092 ns, skew 0.472 ns, SRAM pins
  inside the window, every sink five cells below the clock pin, clock slew
  0.133 ns at tt, hold buffers 0.24%)
* floorplan, chains and spares
* ``check-sram-slew`` (0.370, 0.225 and 0.152 ns) and its bad input
  (``rejected as expected``)
* scan shift through all eight chains, the four-state reset run
* views, with the hand-off check (``the hand-off constraints give the
  committed slacks``) and the model check (within 0.04 ns)
* reports and the power table
* ``views-sdc-env-bad`` (``rejected as expected``)

Not checked: the run's own steps for the 100 MHz grade (views, reports
and power table of acq_100), which had not finished when the session
ended. ``views-sdc-bad`` was not run.

