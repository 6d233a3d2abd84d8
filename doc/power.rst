Power
=====

The block's power is what the sign-off measures on the bench's ``workload``
test (691.1 us, 62,199 ``clk_core`` cycles, one sample every fifth cycle,
eight records): the final netlist annotated with the activity of a
zero-delay run, at tt_025C_1v80, with the sign-off extraction and the
constraints' drivers and loads, plus the 5 mW for each SRAM that the limits
add. Release 1.3 (run D6) drew 145.0 mW. Revision 2.0 must draw at most
132 mW, and we aim for 128 mW, with every other target held.

This note is the reason for the RTL change after freeze: it gives where the
power went before any gate was added, the duty of each SRAM port and
register bank on the workload, and the gates drawn from them.

Where the power goes
--------------------

Run D7 is ``make signoff`` of the folded RTL (the late change in
``acq_ctrl``, no new gate) from a clean checkout. It measured 145.05 mW,
SIGNOFF OPEN on the power goal alone. ``make power-table`` on its sign-off
run groups ``power/instances.tsv`` by class and by unit (the 40 mW that the
limits add to the SRAMs is not in the table):

.. list-table::
   :header-rows: 1

   * - Unit
     - SRAM
     - Clock tree
     - Flops
     - Logic
     - Total (mW)
   * - ``u_corr_bank``
     -
     - 3.532
     - 10.600
     - 12.457
     - 26.588
   * - ``u_score_chain``
     - 20.011
     - 1.717
     - 2.875
     - 3.587
     - 28.190
   * - ``u_pilot_delay``
     - 10.007
     - 0.711
     - 1.485
     - 1.396
     - 13.599
   * - ``u_diff_detect``
     -
     - 0.549
     - 1.644
     - 8.055
     - 10.248
   * - ``u_window``
     -
     - 1.425
     - 4.776
     - 0.388
     - 6.589
   * - ``u_capture``
     - 5.008
     - 0.477
     - 0.559
     - 0.239
     - 6.283
   * - ``u_freq_search``
     -
     - 1.181
     - 2.853
     - 0.505
     - 4.539
   * - ``u_ctrl``
     -
     - 0.982
     - 1.990
     - 0.043
     - 3.015
   * - ``u_ring_slave``
     -
     - 1.050
     - 1.718
     - 0.174
     - 2.941
   * - clock trunk
     -
     - 2.934
     -
     -
     - 2.934
   * - others (clock muxes and gates, reset synchronizers, decoder)
     -
     - 0.066
     - 0.021
     - 0.028
     - 0.120
   * - total
     - 35.026
     - 14.631
     - 28.518
     - 26.872
     - 105.047

A logic cell without a hierarchical name goes to the unit of the flops or
macros nearest in its fan-out (else its fan-in), and a leaf buffer to the
unit of most of its flops. The shared trunk, region buffers over several
units included, is a row of its own.

The SRAM view
-------------

The macro's Liberty view charges 13.81 pJ on each edge of a clock pin in
every state of ``csb`` and ``web``, so each of the 14 used clock pins costs
2.49 mW at 90 MHz whether its port works or not, and the eight macros 35.0 mW
on the workload. A real macro spends much less on an edge with its port
deselected than on an access, because the decoders, word lines and sense
amplifiers stay idle. The view cannot tell the two apart, so the saving of
an SRAM port gate below is the view's. On silicon it is smaller, by an
amount that the view does not let us estimate.

Duties on the workload
----------------------

``make bank-duty`` runs the workload on D7's synthesized netlist and reads
each SRAM port's select and each register bank's enable from the trace
(share of ``clk_core`` cycles). Enable banks are found by the enable pin of
their flops. Banks with an asynchronous reset map to a plain flop behind a
mux, and their enables were read from the same trace by net name.

.. list-table::
   :header-rows: 1

   * - SRAM ports
     - Select duty
   * - CAP0 and CAP1, port 0 (port 1 tied off)
     - 0.079
   * - PDL0 and PDL1, ports 0 and 1
     - 0.787
   * - SC0 to SC2, ports 0 and 1
     - 0.787
   * - SC3, ports 0 and 1
     - 0.590

The window loads on 0.197 of the cycles, as do the stage registers of the
pilot delay, the score chain and the controller that load once per sample.
The capture pairing and write data load on 0.098, the status snapshot on
0.039 and the configuration copy on 0.0003. The search gate is open on
0.145 of the cycles and the decoder gate on 0.003.

Gate plan
---------

The expected saving of an SRAM gate is 2.49 mW times the idle share of its
pin. That of a bank gate is the bank's flop power and its share of the leaf
buffers in D7, times the idle share. It is an upper bound, because a bank
still switches when it loads.

.. list-table::
   :header-rows: 1

   * - Gate
     - Bank or port
     - Flops
     - Enable
     - Duty
     - Expected saving (mW)
   * - ``u_port0_gate`` of CAP0, CAP1
     - capture port 0
     -
     - port select
     - 0.079
     - 4.58
   * - ``u_port0_gate``, ``u_port1_gate`` of PDL0, PDL1
     - pilot delay ports
     -
     - port select
     - 0.787
     - 2.12
   * - ``u_port0_gate``, ``u_port1_gate`` of SC0 to SC2
     - score chain ports
     -
     - port select
     - 0.787
     - 3.17
   * - ``u_port0_gate``, ``u_port1_gate`` of SC3
     - score chain ports
     -
     - port select
     - 0.590
     - 2.04
   * - ``u_window.u_window_gate`` (and its twin)
     - window, sample index and row
     - 898
     - sample accepted
     - 0.197
     - 5.04
   * - ``u_ring_slave.u_core.u_snapshot_gate``
     - status snapshot
     - 188
     - snapshot timer at zero
     - 0.039
     - 1.14
   * - ``u_ring_slave.u_core.u_config_gate``
     - configuration copy
     - 73
     - new configuration toggle
     - 0.0003
     - 0.43
   * - ``u_pilot_delay.u_code_12_gate``
     - ``code_4_q``, ``code_12_q``
     - 32
     - slot stage 9
     - 0.197
     - 0.19
   * - ``u_capture.u_write_data_gate``
     - capture write data
     - 32
     - odd sample accepted
     - 0.098
     - 0.19
   * - ``u_score_chain.u_stage_11_gate``
     - ``stage_11_q``
     - 32
     - slot stage 8
     - 0.197
     - 0.18
   * - ``u_ctrl.u_score_stage_gate``
     - score stage of the controller
     - 32
     - score valid
     - 0.197
     - 0.16
   * - ``u_score_chain.u_score_gate``
     - score and its index
     - 29
     - slot stage 10
     - 0.197
     - 0.15
   * - ``u_pilot_delay.u_code_9_gate``
     - ``code_9_q``
     - 16
     - slot stage 6
     - 0.197
     - 0.09
   * - ``u_capture.u_pair_gate``
     - capture pairing
     - 16
     - even sample accepted
     - 0.098
     - 0.09
   * - total
     -
     - 1,348
     -
     -
     - 19.6

The expectation is 145.05 - 19.6 = 125.5 mW, less what the 26 gates and
their twins draw themselves.

Exempt banks
------------

* The frequency search's and the decoder's banks (4,267 and 641 flops)
  already sit behind the search and decoder gates, which are open on 0.145
  and 0.003 of the cycles. A second gate behind those would add a stage to
  the tree. The search's block stores later got gates of their own beside
  the search gate (below).
* Port registers are never gated: the report queue's port register (it
  drives ``ctl_report_data`` and loads on ``ctl_report_ready``), ``fe_corr_*``,
  the west input register, the arm and switch registers, and the ring
  node's port registers. Their enables would need a port input inside the
  cycle, and the sign-off holds port registers near the mean clock arrival.
* The ring domain's banks (``status_cdc_q``, 192 flops, and
  ``config_held_q``, 73 flops): the ring tree comes from the tree builder,
  which adds two stages below a gate (trial Q2). At 25 MHz they are a small
  part of the ring slave's 2.9 mW.
* The pilot delay's write data (2 x 32 flops) loads on 0.787 of the
  cycles, so it is not rare.
* The controller's push registers (2 x 32 flops) load in any cycle that
  queues a record, and some of those cycles (a held record that leaves when
  a record is taken) carry no score or search end, so no register names
  them a cycle ahead.
* The lane sums and magnitude stages load in every cycle and have no enable
  to gate.

Estimate at the tree
--------------------

A power estimate in a flow session that reads the constraints charges every
clock pin at the clock's rate whatever activity is annotated, so it cannot
see a gate. ``make power-cts`` therefore defines no clock, takes the ports'
drivers and loads, and annotates every pin, clock pins included, from a
zero-delay workload run of the clock-tree database's own netlist.

.. list-table::
   :header-rows: 1

   * - Database
     - Estimate at the tree (mW)
     - Sign-off ``power_mw`` (mW)
   * - release 1.3 (run D6)
     - 143.21
     - 144.97
   * - revision 2.0 (trial Q3, and run D8 with the same tree)
     - 124.07
     - see run D8

The -10 dB arithmetic
---------------------

The -10 dB repair widened the detector (smoothed samples of 10 bits, pair
sums of 11 bits and full sums of 16) and lowered the alarm threshold to 70,
so that searches start two to five times a frame from 0 dB up. Run D13, the
first layout of that RTL, drew 139.17 mW on the workload, 10.4 mW more than
run D10. ``make power-table`` on its sign-off run puts the rise in two
units:

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock tree
     - Flops
     - Logic
     - Total (mW)
   * - ``u_corr_bank``
     - 4.721
     - 12.552
     - 16.547
     - 33.820
   * - ``u_freq_search``
     - 2.682
     - 5.708
     - 1.032
     - 9.423

The correlator bank works in every cycle, so its wider registers and adders
cost what they cost. The search gate was open on 0.285 of the workload's
cycles against 0.145 before. Behind it, the pilot and codeword stores of the
three timing hypotheses (2,574 flops, 3.5 mW in D13 with their enable muxes)
shift on 0.137 and 0.007 of the time. Each store therefore has a gate of its
own at the trunk level beside the search gate, enabled by the search gate's
own enable and the store's shift register, so no stage is added. Three
changes to the tree stage came with it:

* Leaf buffers start as clkbuf_8 and step up to clkbuf_16 only when late or
  slow. The clkbuf_16 leaves of D13 drew 3.76 mW of internal power.
* A settling phase after the balance rounds, because the two new gates'
  branches left two free regions 0.37 ns late at clkbuf_2 (trials W1, W2).
* ``repair_timing -recover_power`` after the tree's repairs, asked to keep
  0.3 ns of setup margin. After the global route's repair it left setup at
  -0.76 ns (run D14), so it is not used there.

The trials were judged by the estimate at the tree (below) and the clock
check. Their records are in runs/ (W1 to W7).


Quiet banks of the core clock
-----------------------------

On the workload's run of the synthesized netlist, the core clock's free
flops that hold their value for all but a few hundred of the 62,199 cycles
are the controller's report queue, event counters, thresholds, last outcome
and push registers, and the capture read registers (under 0.03 toggles a
cycle each). Four banks among them load only at edges that registers of
the controller or the capture name one cycle ahead, so each got a gate of
its own with no change at the ports:

* the five event counters (80 flops), which step only on an event
  registered at the edge before;
* the report queue's entries behind the port register and their count (96
  flops), which hold unless a push is on its way or a record was taken at
  the edge before;
* the capture read registers (64 flops), which the search takes only at the
  edge after a read;
* the mark, the sample offset, the search's thresholds and the last outcome
  (121 flops), which change only in a cycle with a registered score or the
  search's done pulse. An assertion in the controller checks on every bench
  run that each of their changes comes in a cycle in which the gate is open,
  and fails on every run when the gate leaves out the done pulse.

The push registers stay free (Exempt banks). With the first three gates the
workload's estimate at the tree fell from 130.20 to 128.74 mW, and the skew
among flops at the tree from 0.531 to 0.462 ns (trial W13,
runs/w_power_trials.rst).
