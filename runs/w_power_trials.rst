W1 to W7: power after the -10 dB arithmetic
===========================================

Run D13, the first layout of the -10 dB arithmetic, drew 139.17 mW on the
workload against the goal of 132 mW. The trials took the changed RTL and
tree stage through ``make cts`` into the working build folder and were
judged by ``make power-cts`` (the workload's estimate at the tree) and the
clock check on the tree's database (ss, wires estimated from placement).
Run D13's own tree database gives the baseline of the estimate.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Estimate at the tree (mW)
     - Skew among flops (ns)
   * - D13
     - the tree of run D13
     - 136.49
     - 0.382
   * - W1
     - pilot and codeword store gates beside the search gate
     - 132.63
     - 0.925 (fail)
   * - W2
     - W1, and leaf buffers start as clkbuf_8
     - 130.89
     - 0.924 (fail)
   * - W3
     - W2, and the flop regions settle after the balance rounds
     - 130.75
     - 0.585
   * - W4
     - W3 with the store gates on the search trunk
     - not measured
     - balance rounds ran away (regions to 5.88 ns)
   * - W5
     - W3, and drivers settle within 0.1 ns of the target
     - not measured
     - 0.585
   * - W6
     - W5 with the drivers' size ceilings cleared for settling
     - not measured
     - 0.741 (fail)
   * - W7
     - W5, and power recovery after the tree's repair
     - 130.51
     - 0.585
   * - W8
     - W7 with the drivers' ceilings cleared and two closing rounds that
       only step late cells up
     - not measured
     - 0.596
   * - W9
     - W7 with the store gates on a fourth trunk of their own
     - not measured
     - balance rounds ran away (target 5.96 ns)
   * - W10
     - W9 with the balance target held at its second round's value at most
     - 130.20
     - 0.531
   * - W11
     - W10 with the size ceilings cleared for drivers whose regions are all
       early by more than 0.15 ns
     - not measured
     - 0.555
   * - W12
     - W10's tree, then the global route's repair with slew and
       capacitance margins of 10% in place of 25%
     - 132.10 after the global route (W10: 132.47)
     - 0.531 (W10's tree)
   * - W13
     - W10 with gates on the controller's counters and report queue and on
       the capture read registers
     - 128.74
     - 0.462
   * - W14
     - W13 with leaf buffers starting as clkbuf_4
     - 127.58
     - 0.463, with 456 clock pins over 150 ps at tt (dropped)
   * - W15
     - W14 with a leaf stepped up whenever its edge is over the tree's
       0.20 ns bound at ss
     - not measured: 530 of 623 leaves stepped up to clkbuf_8 in the first
       round (dropped)
     - not measured
   * - W16
     - W13 with a gate on the controller's mark, sample offset, thresholds
       and last outcome
     - 128.30
     - 0.454

Store gates
-----------

The search gate was open on 0.285 of the workload's cycles in D13, and the
block stores behind it (2,574 flops, 3.5 mW with their enable muxes) shift
on 0.137 (pilot) and 0.007 (codeword) of the time. With a gate of its own
for each store, the estimate fell by 3.86 mW. The tree, though, missed the
skew limit:

::

    clk_core flops: 10033, latency 2.519 to 3.443 ns
    latest flop: 3.443 ns u_corr_bank.g_engine[3].u_engine.g_pair[7].pair_i_q[6]$_DFF_P_/CLK
    earliest flop: 2.519 ns u_corr_bank.g_engine[3].u_engine.correlation[4]$_SDFF_PN1_/CLK
    FAIL: skew among flops 0.925 ns, over 0.6

Both gates and their four twins hang on the gates' trunk, which made every
gated region later and raised the balance target from 2.91 to 3.05 ns. The
balance rounds ran out with two free regions stepped down to clkbuf_2 and
0.37 ns late, because their driver had moved in each round and a region
skips its step behind a moving driver. The settling phase (W3) steps the
regions alone against the last target and brought the skew to 0.585 ns. The
earliest flops are then those of a free region at clkbuf_4 that can step no
further without missing the edge limit, under a centre buffer whose latest
region keeps it at clkbuf_16.

W4 moved the store gates to the search trunk, which carried them before,
and W9 gave them a fourth trunk from a buf_16 of its own at the pin. In
both the balance target rose in every round, to 5.88 and 5.96 ns, with
regions stepped down to clock delay buffers. The target is the latest
region whose buffer and driver are both at full size, and which region
drove it up was not traced. Both trials were dropped. W5 lets the
drivers settle too, which changed nothing here, because the centre buffer's
size ceiling holds it at clkbuf_16. W6 cleared the ceilings and came out
worse (0.741 ns), and W8, which ends the settling with two rounds that only
step late cells up, gave 0.596 ns. W7 keeps W5's rules.

Leaves and recovery
-------------------

Leaf buffers starting at clkbuf_8 saved 1.74 mW at the tree. In W7, 520 of
the 623 flop leaves stay at clkbuf_8, 74 step down to clkbuf_4 and 29 up to
clkbuf_16. ``repair_timing -recover_power 100 -setup_margin 0.3`` on W3's
database sized 2,505 cells down (-0.3% of area) with the worst slack
unchanged and took the estimate from 130.75 to 130.06 mW. Inside the tree
stage (W7) it stopped after 1,002 cells, since the worst slack there
(-0.09 ns on ``u_sig_decode.row_q_q``) ended its search, and the estimate
fell only to 130.51 mW.

What the tree does not show
---------------------------

From D13's tree to its sign-off the workload's power rose by 2.68 mW: 1.40
at the global route's repair and antennas (estimate of 9_droute.odb,
137.89 mW), 0.49 at the ECO (11_final.odb, 138.38 mW) and 0.79 from the
extracted wires. Power recovery after the global route's repair was tried
in run D14 and left setup at -0.76 ns, so only the tree stage has it. None
of these trials was routed, so the sign-off figure of these changes is not
known yet.

W10
---

Held at its second round's value (3.085 ns), the target no longer ran
away with the store gates on a trunk of their own. The tree's repair left
setup at 0.00 ns and hold at +0.05 ns (W7: -0.09 and +0.05):

::

    clk_core flops: 10033, latency 2.577 to 3.108 ns
    latest flop: 3.108 ns u_freq_search.capture_read_word[5]$_DFFE_PN0P_/CLK
    earliest flop: 2.577 ns u_corr_bank.g_engine[3].u_engine.correlation[4]$_SDFF_PN1_/CLK
    ok: skew among flops 0.531 ns

W7 and W10 were taken on through the global route in folders of their own
(W7's detailed route was stopped there). After the global route's repair
and antennas, setup read -0.58 ns (TNS -1.39 ns) on W7 and -0.21 ns (TNS
-0.51 ns) on W10, against -0.05 ns (TNS -0.09 ns) in run D13. The earliest
flops are still those of the free region at clkbuf_4 next to the centre,
whose edge (0.203 ns at ss) already stands over the tree's slew bound of
0.20 ns, so it cannot step down further; clearing its driver's ceiling
(W11) moved the latest flops instead,
and D13's skew grew by 0.10 ns from the tree (0.382 ns) to its sign-off
extraction (0.483 ns), so W10's tree leaves little room under the 0.6 ns
limit.

W12
---

On W10's tree database (taken on through hold repair), the global route
was run again with the repair's slew and capacitance margins at 10% in
place of 25%. The estimate of the workload was taken on the global route's
database of each:

.. list-table::
   :header-rows: 1

   * - Global route
     - Slew and capacitance pins found
     - Buffers inserted
     - Cells resized
     - Setup after repair and antennas (ns)
     - Workload estimate (mW)
   * - W10, margins 25%
     - 1,874 and 76
     - 781
     - 1,775
     - -0.21 (TNS -0.51)
     - 132.47
   * - W12, margins 10%
     - 1,070 and 60
     - 576
     - 1,002
     - -0.05 (TNS -0.05)
     - 132.10

W10's estimate rose 2.27 mW from its tree to its global route (D13: 1.40),
and not at all from there to its detailed route (132.47 mW on
9_droute.odb). W12 was taken on through the detailed route. Extracted,
it read setup -0.593 ns and hold +0.025 ns with 343 pins over the slew
limit and 40 over the capacitance limit, against W10's -0.613 ns and
+0.046 ns with 62 and 4. The gain at the global route was gone after
extraction, and five times as many pins were left to the ECO, so the
margins went back to 25%.

W10 routed
----------

W10's databases were taken on through the detailed route and the
functional ECO with the ECO scripts of trial X1, outside make, with 8
threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - W10
     - D13
   * - detailed route
     - 0 violations, 3,332,651 um
     - 0 violations, 3,397,802 um
   * - extracted, before the ECO: setup, hold (ns)
     - -0.613, +0.046 (62 slew and 4 capacitance pins)
     - -0.322, +0.010 (105 and 4)
   * - ECO round 1: changed nets, lifted
     - 1,004 and 518
     - 932 and 428
   * - after round 1: setup, hold (ns)
     - -0.158, +0.020 (1 capacitance pin)
     - +0.105, -0.067
   * - after round 2: setup, hold (ns)
     - not reached: stopped during the clean step at the end of the session
     - +0.171, +0.034

The first route of round 1 left 1,690 nets in violation, where D13's left
none, and the clean step's route then cleared all of them. Why the first
route differed was not looked into.


W13 to W16
----------

Run D15 (commit 5f07de9) repeated W10 to the figure: at
the tree 130.20 mW, and at the global route 132.47 mW with setup -0.21 ns
(TNS -0.51 ns). Every cell's power on D15's two databases, each annotated
from a workload run of its own netlist, put the rise between them in the
logic (+2.42 mW; flops -0.19, tree +0.04). The 681 wire buffers that the
global route's ``repair_design`` inserted (for 1,874 slew violations
against the limit less its 25% margin) drew 2.37 mW between them, 0.74 mW
of it internal.

At D15's tree, 8,216 sdfxtp_1 flops drew 20.49 mW, 16.34 mW of it internal,
and the 555 clkbuf_8 leaves 7.28 mW. A free flop's clock pin alone costs
about 3.6 uW at 90 MHz (the tt Liberty's 0.040 pJ a cycle). On the
workload's run of the synthesized netlist, the core clock's free flops that
toggle under 0.03 times a cycle were the controller's report queue, event
counters, thresholds, last outcome, push registers and mark, and the capture
read registers. W13 gated the counters, the queue and the capture read
registers, whose loads registers name one cycle ahead; W16 added a gate for
the mark, sample offset, thresholds and last outcome, whose changes come
only in a cycle with a registered score or the search's done pulse.

.. list-table::
   :header-rows: 1

   * - Figure
     - W10 (D15)
     - W13
     - W16
   * - estimate at the tree (mW)
     - 130.20
     - 128.74
     - 128.30
   * - setup after the tree's repair (ns)
     - 0.00
     - 0.00
     - -0.09 (TNS -3.66)
   * - skew among flops, insertion delay at the tree (ns)
     - 0.531, 3.108
     - 0.462, 3.067
     - 0.454, 3.143
   * - setup after the global route (ns)
     - -0.21 (TNS -0.51)
     - -0.06 (TNS -0.11)
     - +0.03 (TNS 0.00)
   * - estimate at the global route (mW)
     - 132.47
     - 130.96
     - 130.55

W16's global route left no overflow, and its repair put 769 buffers on 913
nets (D15: 781 on 900) with hold at +0.04 ns. W16's misses at the tree are
spread over the reset recovery of the search, the decoder's rows, the report port register (-0.123 ns from
``ctl_report_ready``, whose free region arrived 0.10 ns earlier than in
W13) and one threshold bit. The bench, coverage and mutants pass on W16's
RTL (``make ci`` in the trial's clone: 28 of 30 mutants, 15 of 20 in
control, 98.4% of lines and branches).

W14 started the leaves at clkbuf_4 and cut the estimate by 1.16 mW more,
but the clock check at tt on its tree read 0.311 ns at a flop (W13: 0.186
ns), and a count of the clock pins over 150 ps at tt on the same wires
found 456 (W13: none). W15 stepped a leaf up whenever its edge was over the
tree's 0.20 ns bound at ss, and 530 of the 623 leaves stepped up in the
first round, so the saving was mostly gone; its estimate was not taken.
Both were dropped.

W13 was taken into the detailed route and stopped there, to leave the
cores to run D15. W16 was routed (0 violations, 3,362,639 um) and
extracted by the flow's own extraction, and timed as the ECO's check step
times it (W10 and D15: -0.613 and +0.046 ns, 62 and 4 pins)::

    -0.8204930300751654 0.057221673463637254 31 7

All 25 endpoints that miss (TNS -4.08 ns) lie in the decoder: from
``read_field_q`` into the magnitude's ``absolute_i_q`` and ``absolute_q_q``,
and from ``item_q`` into the row registers. The worst path is launched at
3.291 ns on the clock tree and captured at 2.764 ns, and passes a
clkdlybuf4s15_2 and a clkbuf_1 with a 1.35 ns edge::

    0.096    0.813    1.177    6.952 ^ _112270_/X (sky130_fd_sc_hd__clkdlybuf4s15_2)
    0.074    1.353    1.353    8.304 ^ _112271_/X (sky130_fd_sc_hd__clkbuf_1)
                                  -0.820   slack (VIOLATED)

The ECO was not run on W16, and none of these trials reached sign-off, so
their sign-off figures are not known.
