Design review
=============

The plan was checked in two rounds before design work, each against the
requirements and on concrete cases worked through step by step. No flow or
simulation of the design was run for either round. The first round was split
into three parts that each hunted one kind of fault (ordinary operation;
limits, errors and mode changes; budgets), and one part also ran a small
numerical model of the detector. The second round was one reading of the
plan. Every finding that held is listed below with the fix that the
specification now carries and the test or run that covers it. Bench runs are
named by their ``+test=`` argument.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 36 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Valids 6 or more cycles apart (14 Msps at 7 Mbaud) against a slot
       counter that free-runs every five cycles: 112 slots span only 87
       samples, so delayed correlations come from the wrong block and no
       alarm is raised.
     - high
     - A slot starts at each accepted valid, and the window, counters,
       delay-line addresses and capture pairing advance once per accepted
       sample. Valids closer than the slot length are dropped and counted.
     - bench ``rate14`` (5 to 7 cycles apart, frames locked at the right
       timing), ``arm_edges`` (close valids dropped and counted)
   * - DR-2
     - A clean frame with pilots at 51 LSB per part: each product is 4,050,
       S14 = 60,750 wraps in 16 bits, S15 reads -736 and the frame is
       missed.
     - high
     - Correlations rounded to 8 bits with saturation, products to 12 bits
       with saturation, partials on 16 bits (15 x 2,047 fits), S15 on 17
       bits.
     - bench ``amplitude`` (noise-free frames at three amplitudes up to full
       scale)
   * - DR-3
     - Ring reset alone after an odd number of writes: the cleared toggle
       looks like a request and the core loads reset values. Core reset
       alone: the core runs on defaults while ring reads return programmed
       values. A write during a core reset is accepted.
     - high
     - Each domain sees the other's synchronized reset state, writes are
       refused while the core is in reset, the core ignores the handshake
       while the ring is in reset and copies the toggle, and after its own
       reset the core asks for a full reload.
     - bench ``resets`` (each reset alone in mid-traffic after odd and even
       write counts, configuration read back and used)
   * - DR-4
     - ``ctl_report_ready`` low for 100 cycles at the alarm makes the latency
       113 cycles, and low across two acquisitions overflows the queue.
     - medium
     - Latencies measured to the rise of ``ctl_report_valid``. The queue
       reserves an alarm and its outcome at each arm, an arm without room is
       refused and counted, and the correction output does not wait for the
       queue.
     - bench ``backpressure`` (ready low for 10,000 cycles across two
       acquisitions, no record lost, refused arm counted)
   * - DR-5
     - A false alarm 226 samples before a true field freezes capture, so the
       true field is never stored whole.
     - medium
     - Capture never freezes, an alarm needs 1,850 samples since reset, and
       a higher later alarm supersedes the search (second round, cases 2
       and 3).
     - bench ``false_alarm`` (low threshold before a frame at several
       spacings)
   * - DR-6
     - A core reset 7 ns after an edge clears ``ctl_report_valid`` inside the
       controller's setup window, and an arm just after the release is
       dropped.
     - medium
     - Resets are asserted and released on clock edges, output registers
       take the internal reset, and the first cycle after each release
       accepts an access.
     - bench ``resets`` (access in the first cycle after each release)
   * - DR-7
     - At +10 and +20 dB the shoulder of the peak crosses first and the
       search tries the wrong hypotheses.
     - medium
     - The mark is the largest score over nine samples from the crossing,
       and the search keeps the hypothesis with the largest pilot energy.
     - bench ``high_snr`` (+10 and +20 dB with 0.2 T offsets, locks within
       T/4)
   * - DR-8
     - The SRAM address and mask pins carry a 0.04 ns transition limit that
       no cell meets at the slow corner, so repair stops (RSZ-0090).
     - medium
     - ``wmask0`` tied high, a run-time copy of the view that bounds the
       pins at 0.5 ns, which repair meets with strong drivers, a maximum
       transition in the constraints, and the pins listed as macro pins with
       the reason. Address setup and hold at these slews extrapolate the
       view, which is characterised up to 0.04 ns.
     - ``make check-sram-slew`` (every address and mask pin at 0.5 ns or
       less, at each corner, on the sign-off parasitics of the final
       database) and its bad input, and the electrical check of sign-off
   * - DR-9
     - The farthest clock sinks lie 2.6 to 3.3 mm from the south pin, and a
       stock trunk gives about 4.5 ns of insertion against 3.5 ns.
     - medium
     - Unused ``clk1`` of the capture macros tied low, used clock pins
       facing inner channels, a scripted trunk of clkbuf_16 on met4, and a
       target of 3.2 ns.
     - the clock script on the first routed run
   * - DR-10
     - Five engines in a five-cycle slot leave one engine idle.
     - medium
     - The slot length follows the engine count, so a fifth engine raises
       the accepted rate to 22.5 Msps.
     - bench ``workload`` (``FIGURE sample_rate_msps``)
   * - DR-11
     - Three hypotheses each followed by a transform take 3,264 cycles,
       over the 3,000-cycle bound.
     - low
     - One hypothesis is chosen by pilot energy before a single transform.
     - every locking run (``FIGURE report_latency_cycles``)
   * - DR-12
     - max + min/2 reads up to 11.8% high depending on the phase, so the
       miss rate at -10 dB moves with the offset.
     - low
     - The estimate 15/16 max + 15/32 min (-6.3% to +4.8%).
     - bench ``freq_edges`` (-10 dB at both ends of the offset range)
   * - DR-13
     - The size ceiling of 72,000 cells lets synthesis reach 108,000, and the
       limits bound neither insertion delay nor skew.
     - none
     - No change. The ceiling is twice the planned size on purpose, the
       planned size is tracked in the README, and insertion delay and skew
       are measured by the project's clock script.
     - the README size row and the clock script

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 36 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A strong frame whose pulse sidelobe three samples early crosses the
       threshold: the mark over two samples stays early and capture stops
       before the field ends.
     - high
     - The mark is the largest score over m to m + 8, and capture no longer
       stops.
     - bench ``high_snr`` (a strong frame whose sidelobe crosses first)
   * - R2-2
     - An arm with the field's first sample blocks the alarm for that field,
       because 1,850 samples were counted from the arm.
     - high
     - Capture and both delay lines run whether armed or not, the 1,850
       samples count from the core reset, and the arm only enables the
       alarm.
     - bench ``arm_edges`` (arm at the field start)
   * - R2-3
     - One false alarm blinds the engine for longer than a field, since
       capture froze and needed 1,850 new samples.
     - medium
     - Capture continues during the search, and a later alarm with a higher
       score supersedes the search.
     - bench ``false_alarm`` (superseding alarm)
   * - R2-4
     - Room reserved per arm is never freed when no alarm comes, so later
       arms are refused with an empty queue, and a second alarm after a fail
       has no room.
     - medium
     - An arm ends at a lock, a switch strobe or a new arm, and frees its
       unused room. A pair is reserved for the next alarm before it is
       allowed.
     - bench ``arm_edges`` (switch strobe frees room), ``false_alarm``
       (fail, then a lock in the same arm)
   * - R2-5
     - A ring reset alone after an odd number of writes overwrites the core
       configuration through the toggle, and the toggle can be seen a cycle
       before the reset.
     - high
     - The receiver copies the toggle while it sees the sender in reset, and
       the toggle is delayed two cycles behind the reset state.
     - bench ``resets`` (ring reset alone after an odd write count)
   * - R2-6
     - Port registers sample a reset that is asserted asynchronously, so a
       correction can leave with a partly cleared word.
     - medium
     - Both edges of each internal reset are synchronized, and all
       asynchronous clears come from flops on their own clock.
     - recovery and removal checks of sign-off, and bench ``resets``

Findings from run B5
--------------------

Run B5 passed sign-off, but its setup margin came only from a second ECO
round and its SRAM clock pins arrived late. Its reports gave the findings
below; each is listed with its fix and the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 36 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CL-1
     - Every one of the ten worst setup paths at ss started at the score
       chain's one slot-timing register ``stage_q[8]``, whose loads beside
       four macros along the east column were reached through a serial
       chain of buf_16 and buf_12 (arrival 13.3 ns).
     - high
     - Each macro and lane of ``acq_score_chain`` has its own copy of
       ``stage_q``, kept apart in synthesis (flow/synth_keep.tcl). Routing
       stage 8's long nets on met3 and met4 made global route worse
       (-0.378 against -0.188 ns) and was taken back.
     - runs K1 (ten worst endpoints before and after), D1 and D2; bench,
       equivalence and register comparison at sign-off
   * - CL-2
     - The detailed route read -0.705 ns of setup before the ECO, which then
       needed two functional rounds.
     - medium
     - CL-1; no change of its own.
     - runs D1 and D2: +0.173 and +0.146 ns before the ECO, one round in
       each mode
   * - CL-3
     - The SRAM clock pins arrived up to 0.119 ns after the latest flop
       (B5); with a region of their own at each die quarter and macro edge,
       9 of 14 arrived up to 0.181 ns before the earliest flop (D1).
     - medium
     - The SRAM regions are sized into a band ahead of the flops' target
       that allows for the spread from the tree's estimate to the
       extraction, and each SRAM leaf is trimmed at its pin.
     - the clock check on the final database (``make check-clocks``, which
       fails an unscheduled pin outside the flops' window); runs M1 to M4,
       and D2 (all 14 pins at 2.788 to 2.955 ns inside the flops' 2.707 to
       3.127 ns at ss)
   * - CL-4
     - Mutant 18 (first stage of the ``ring_running`` synchronizer without
       reset) survives and is not equivalent.
     - low
     - None: no port shows when a test would have to place the toggle, and
       only a snapshot that the interface leaves open moves.
     - listed as a survivor, with its reason, in the verification notes
   * - CL-5
     - The cycle of ``fe_corr_valid`` against its lock record was not
       checked, though the front end's NCO loads the correction on it.
     - medium
     - The interface states the cycle, and the bench checks it.
     - every bench run; seen to fail with the lead set to one cycle
   * - CL-6
     - The README's size row read "ceiling 72,000" beside 75,504 cells.
     - low
     - The row states the sign-off bar (1.5 x 72,000 = 108,000 cells) and
       the planned size corrected from the first synthesis.
     - the README size row

Findings for release 1.2
------------------------

Release 1.1 was signed off, but two gaps remained in what it hands to the
chip level (RL-1, RL-2). Run D3, the first with spare cells, found two more
in the ECO's routing (RL-3, RL-4). Run D5 covers all four at release 1.2,
and its control run N1 measured what the spares cost (RL-5).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 36 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RL-1
     - A logic fix found after the base layers are made (one more gate in
       a record qualifier, say) needs a new cell, and the block had no
       spare cell, so it would cost a full mask set.
     - medium
     - Groups of spare cells (inverters, NAND2, NOR2, AND2, OR2, MUX2,
       XOR2, XNOR2, a buffer and both kinds of scan flop, with their own
       tie cell) are added after detailed placement into the gaps, fixed
       and within 150 um of every logic cell. An inventory goes with the
       hand-off set.
     - the floorplan check on the final database (``make
       check-floorplan``, run by ``make signoff``; ``make
       check-spares-bad``); runs D3 and D3c, whose spares, placed among
       the placed cells only, left 17 later buffers beyond reach; run D5,
       whose groups cover the rows: 134 groups, 2.64% of the logic cells'
       area, every logic cell of the final database within 140.9 um
   * - RL-2
     - Timed as a Liberty cell with the hand-off constraints, release
       1.1's models were optimistic against flat timing of run D2's
       database: input setup by up to 0.63 ns (``ring_in_frame``, func,
       ss), ``scan_in`` hold by 0.46 ns (shift, ss), and ``rst_ring_n`` by
       30 ns. ``write_timing_model`` leaves the derates out, and it turned
       the reset pins' wire bound into a setup arc against the clock
       period. The view check had compared only the models' structure and
       corners, and the hand-off constraints only with the flat netlist.
     - high
     - The setup and hold checks come from a session whose libraries carry
       the cell derates, the delay arcs from a nominal one, and the reset
       pins get no arc.
     - the model check in ``make views`` (``make views-model``; ``make
       views-model-bad``); runs D2 (database), D3 and D5 (every port
       within 0.040 ns, the worst +0.030 ns)
   * - RL-3
     - Run D3's detailed route took an SRAM output (SC1 ``dout1[15]``)
       over 150 um of wire to a buffer 45 um away, 30.03 fF against the
       view's 27.56, and the ECO's repair_design did not touch a net that
       a macro drives.
     - medium
     - A stage after the ECO buffers every SRAM output above 75% of its
       limit at the pin.
     - runs D3c and D5 (0 pins over the capacitance limit; in D5 the
       stage buffered SC0 ``dout1[7]``, 20.72 fF); the sign-off
       electrical check
   * - RL-4
     - An ECO route that stops on the clock trunk routes it again from
       the same guides, which miss the trunk's pin buffer. In run D3's
       second functional round this left the trunk open with no error from
       the router (routing, LVS, parasitics and DRC failed on that net).
     - high
     - An ECO step whose router stops on an open net runs again with only
       that net routed anew, from new guides. The stage after the ECO no
       longer routes the trunk, because that moved the clocks after the
       last timing (run D13: shift-mode hold from +0.036 to -0.215 ns).
       The trunk broke because the router reads its own double-width jogs
       back as met3 spacing violations, routes it again, and writes a
       database without its met4 run. An ECO route now takes the trunks'
       rule off first, and the router then reads them clean.
     - run D13 (routing passes; the trunk routed anew in every clean
       step); D13's shift ECO run again with the rule taken off (no
       violation, no step run again); the sign-off routing and LVS checks
   * - RL-5
     - The spare cells move no logic cell, but the routes go round their
       pins and tie nets. Against run D2, run D5 lost 0.09 ns of setup
       (+0.350 against +0.442 ns) and 0.028 ns of skew among flops (0.448
       against 0.420 ns), with insertion 5 ps later and clk_core port
       skew 9 ps more.
     - low
     - None taken: every limit is met with margin. A fix wired to a spare
       150 um away now only just fits on the worst path.
     - run N1 (D5's placement without spares gave D2's figures exactly);
       the sign-off slack and clocks checks and the clock check

Review of the late change (release 1.3)
---------------------------------------

The late change to ``IGNORED_ALARMS`` was reviewed once more against the
plan's section on it, the built block's RTL, bench, flow scripts and run
records, and the sign-off command's help, with no run. A first pass had read
the plan without that section and reported against the block as built, and
its findings that hold are kept (EC-1 to EC-3). Its claim that a
configuration named ``acq_eco`` has no locked limits to include did not hold:
``signoff run --only lock`` passed on it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 36 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EC-1
     - The closure ECO stage runs repair_design, repair_timing,
       insert_buffer, repair_antennas and detailed_placement. Reused for the
       late change, it would add, resize and move cells and fail the
       base_layers and placement items of the frozen check.
     - high
     - A stage of its own, ``flow/eco_alarms.tcl``, with no repair,
       buffering, diode or placement step. The new nets are routed in the
       router's ECO pass on met1 to met4 with their vias and mcon.
     - run D6: the frozen check with no cell added, removed, moved or
       resized and 4 nets rerouted (goals), trials L1 to L9
   * - EC-2
     - The floorplan check fails any spare whose inputs are off its tie
       cell, so ``make signoff`` would fail on a correct change.
     - high
     - The stage writes the used spares. The check exempts exactly those
       from the tie rule, fails a listed cell that is not a spare or is
       still tied, and holds every other spare to the rule.
     - run D6: the floorplan check with the list, and
       ``check-spares-used-bad`` (one more spare untied, rejected)
   * - EC-3
     - The bench's range check of ``IGNORED_ALARMS`` has no allowance for a
       strobe or an ending arm near a score, so a score compared within a
       few cycles of a strobe fails the exact count one way or the other,
       and an arm refused during a search has no case.
     - medium
     - Switch strobes are decided to the cycle and arm strobes within a
       range. ``arm_edges`` gains a switch during a search and
       ``backpressure`` a refused arm during a search, each checked exactly
       (Verification, Late change to IGNORED_ALARMS).
     - bench runs on the patched RTL in run D6; both cases fail on the
       frozen RTL (recorded in Verification)
   * - EC-4
     - Read as the layers that may change, ``layers = [mcon, met1 ..
       met4, vias]`` makes every new wire a change on a frozen layer.
     - high
     - ``layers`` names the layers that must stay the same (met5 and
       via4), and the changed mask layers come from an XOR of the two GDS
       files.
     - the early frozen run on trial L2 (met5 and via4 unchanged); run D6:
       the frozen check and ``make eco-xor`` with its bad input
   * - EC-5
     - The logic near ``armed_d`` ends in small gates (max_capacitance 27
       to 50 fF at ss), and a few hundred um of new wire would take the
       tapped driver past its capacitance and slew limits, which no
       metal-only change can resize.
     - high
     - The stage costs every group by load. ``armed_d``'s driver, an
       o21ai_0 with a 26.6 fF limit, would reach 167% at the best group, so
       the armed register's output is tapped, and the specification states
       the one-cycle difference.
     - the tap table in runs, L1 to L9; run D6: the electrical check and the
       slack table of the changed pins
   * - EC-6
     - The spare stage sets dont_touch on every spare but the flops and on
       each tie net, so disconnecting a spare input stops with ODB-0370 and
       ODB-0372.
     - low
     - The stage clears dont_touch on the used spare and its tie net only,
       sets it again on the tie net, and reroutes the tie net, which is
       listed among the changed nets.
     - run D6: the changed-net list and LVS
   * - EC-7
     - ``make views`` read the base's final database and sign-off
       extraction, so the change's GDS would be handed off with the base's
       models and reports.
     - low
     - The views, reports and final checks take the final database's
       folder as a setting, and ``make signoff`` builds the change's set from
       its own database and sign-off run, with the mask XOR and the spare
       inventory marking the used cell.
     - run D6: ``make views`` with the model check and ``make reports`` on
       the change

Review of the power revision (release 2.0)
------------------------------------------

The plan's section on the power revision was reviewed against the block as
built (RTL, clock-tree stage, own checks, run records), the sign-off
command's help and the SRAM and cell Liberty views, with no run. The review
confirmed the SRAM view's equal energy on every clock edge in every state of
``csb`` and ``web`` (13.81 pJ, 2.49 mW a pin at 90 MHz), the port duties
behind the 11.4 mW estimate for the SRAM gates, and the 145.0 mW breakdown
of run D6.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 36 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - A bank gate at its bank's centroid adds a stage above the leaf
       buffers. sdlclkp_4 takes 0.30 ns at ss into 7 fF and 0.78 ns into
       150 fF, so gated flops land 0.3 to 0.8 ns behind the free flops of
       their region (D6: 2.684 to 3.132 ns). Skew would reach 0.75 to
       1.2 ns, or insertion 3.4 to 3.9 ns if the free regions are slowed to
       match, and a gate driving a flop leaf directly gives a 228 ps edge
       at tt against the 150 ps limit.
     - high
     - A gate replaces a cell of the tree. Bank gates stand on the trunk
       beside the search and decoder gates and drive their banks' own
       region buffers (the window's gate gets a twin). An SRAM gate is its
       pin's leaf. No gate drives a flop.
     - the clock check on the CTS and final databases: equal depth of every
       clk_core sink, insertion, skew among flops, SRAM pin window, clock
       slew at tt, and the gate table with each gate's level and loads
   * - PR-2
     - The report queue loads on a pop, in the cycle in which
       ``ctl_report_ready`` is high. An enable from registers alone would
       shift the queue in every back-pressure cycle and lose records, and
       putting ready into the enable moves the worst controller input onto
       a gate whose clock leads its flops. ``fe_corr_*`` qualifies by size
       but has +0.664 ns of output slack.
     - high
     - Port registers are never gated (the report queue's port register
       and ``fe_corr_*`` among them), nor any bank that a port input loads
       in the same cycle. The queue's entries behind the port register now
       load only on a registered push or take, and have a gate of their own
       (power note, "Quiet banks of the core clock").
     - the locked bench's ``backpressure`` run on the RTL and both
       netlists; the sign-off clocks check; the gate plan in the power
       note, with the exempt banks
   * - PR-3
     - A power estimate in a flow session that reads the constraints
       charges every clock pin at the clock's rate whatever activity is
       annotated, so the CTS database would read about 145 mW with working
       gates.
     - high
     - The estimate at the tree defines no clock, takes the ports' drivers
       and loads, and annotates every pin, clock pins included, from a
       zero-delay run of the workload on the CTS netlist (``make
       power-cts``). The sign-off's ``power_mw`` is the figure that counts.
     - the run record of the revision compares the CTS estimate with the
       sign-off's ``power_mw``
   * - PR-4
     - Without a goal on ``power_mw`` in the limits, a revision at 135 mW
       passes every check while missing its one new target.
     - high
     - The locked limits carry a goal of at most 132 mW on ``power_mw``.
     - the sign-off goals check of the revision's defining run

Review of the 100 MHz grade (release 3.0)
-----------------------------------------

The plan's section on the 100 MHz grade and the draft limits of that grade
were reviewed against the block as built (RTL, locked testbench,
constraints, run records), the sign-off command's help and the SRAM view,
with no run. The review found the port budgets at 100 MHz sound (3.5 ns
inside the block at the front end, about -0.15 ns at ``ctl_report_ready``),
as well as the SRAM half-cycle reads (at least 1.49 ns left at 10 ns, and
the view's minimum period of 1.956 ns met), the 10 ns crossing bounds, the
status snapshot's hold time across the ring crossing (260 ns against about
214 ns), hold and scan shift, IR drop and the 20.0 Msps sample rate. A
fourth finding, that an ``acq_100`` item could not stand in the pending list
while the testbench is locked, was tried and does not hold: the locked list
keeps its row ``*``, and a lock check with the row
``acq_100:goals:power_mw`` passed for both configurations.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 36 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - The locked testbench compares a score 12 cycles after its valid,
       clears the arm state 2 cycles after a switch strobe, and expects
       ``fe_corr_valid`` in the cycle in which an empty queue offers the
       lock record. A split of the S_15 add in the score chain moves the
       compare to valid + 13, so a switch at valid + 11 ends the arm before
       a score that must still count, ``IGNORED_ALARMS`` ends one low and
       ``arm_edges`` fails at both periods while the alarm latency (15 of
       20) still looks fine. An output register behind the report queue
       would offer the lock record one cycle after ``fe_corr_valid``.
     - high
     - The three relations are fixed in the plan. Registers are retimed
       across existing stages on those paths. A stage added before the
       compare gets a matching stage on the strobe and arm paths, and a
       stage on the report side a matching one on ``fe_corr_*``.
     - the locked testbench (``arm_edges``, ``backpressure``, ``workload``)
       at 11.111 and 10.0 ns on the RTL and both netlists
   * - SG-3
     - One constraint file that derives its figures from the period gives
       ``set_max_delay 11.111`` at 90 MHz against the specification's
       bound of 11.1 ns, so the sdc item of ``acq`` fails in the early run
       of CI. 45% of 11.111 ns is 4.99995 ns, under the 5.0 ns controller
       budget.
     - medium
     - Each grade's figures are variables of the functional mode in that
       grade's sign-off configuration, each holding the specification's
       value (11.1 or 10.0, 7.2 or 6.5, 5.0 or 4.5 ns), never computed
       from the period.
     - the early sign-off of both configurations in CI, and the sdc item
       of both sign-off runs
   * - SG-4
     - A draft goal of 146 mW scaled all of 132 mW by 10/9, the 40 mW that
       the limits add for the SRAMs among it, which does not follow the
       clock. A database at 145.9 mW at 100 MHz would pass while drawing
       about 135 mW at 90 MHz, over 132 mW.
     - low
     - ``power_mw`` of at most 142 mW for ``acq_100``: the 40 mW fixed and
       the other 92 mW scaled by 10/9.
     - the goals check of the ``acq_100`` sign-off
