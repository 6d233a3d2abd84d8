Q1 to Q3: the clock gates at the tree
=====================================

Three trials took the gated RTL through ``make cts`` into a folder of their
own, from the synthesis on, and were judged at the tree by the clock check
(ss and tt, wires estimated from placement) and, on Q3, by the power
estimate of ``make power-cts``. The RTL had the 14 SRAM port gates and the
register-bank gates, and Q1 and Q2 also had two gates in the ring domain.

Q1
--

The tree stage found the gates by query: 14 SRAM port gates set aside as
their pins' leaves, 12 gates on the trunk. The window's gate got a twin,
and so did the decoder's, since its branch now has three regions.

::

    clk_core flops: 9540, latency 2.528 to 3.247 ns
    earliest flop: 2.528 ns u_pilot_delay.code_9_q[7]$_DFF_P_/CLK
    FAIL: skew among flops 0.719 ns, over 0.6

* ``u_pilot_delay.u_code_9_gate`` clocks 16 flops close to the centre. Its one
  region buffer stepped down to clkbuf_4, the last size, and still arrived
  0.72 ns ahead of the target. The region steps now go on into clkbuf_2 and
  two clock delay buffers.
* The controller's score stage (32 flops) made one leaf group, since the
  group count was rounded, and spanned 161 x 139 um. Its edge took 193 ps at
  tt against the 150 ps limit. Leaf groups now hold at most 24 flops.

Before the repair after the tree, setup read -2.08 ns on
``u_score_chain.lane_sum_q_q[67]``, and the repair brought it to +0.01 ns
(hold +0.05 ns).

Q2
--

With those two changes: insertion 3.261 ns, skew among flops 0.457 ns, every
clk_core sink five cells below the clock pin, the SRAM pins at 2.841 to
3.019 ns inside the flops' 2.804 to 3.261 ns. The clock slew at tt read
153 ps on a free leaf (``u_ctrl.last_outcome``). Release 1.3's tree reads
156 ps on the same estimate and 143 ps once extracted (sign-off of D6), so
this is left to the final check.

The ring tree comes from the tree builder. Its gated flops lay six cells
below the ring clock pin, the free ones four: the builder put each gate
above a subtree of its own. The two ring-domain gates were taken out of the
RTL (Specification, Clock gates). The crossing check passed on Q2's
database (8 of 8 items), with the gated configuration copy on the core side.

Q3
--

The RTL without the ring gates. The SRAM gate trim had chosen sdlclkp_1 for
``u_pilot_delay.u_ram_1`` port 1, which gave the pin a 160 ps edge at tt, so
the trim now ends at sdlclkp_2.

::

    clk_core flops: 9540, latency 2.808 to 3.259 ns
    clk_core SRAM clock pins: 14, latency 2.864 to 3.054 ns
    ok: skew among flops 0.451 ns
    ok: every clk_core flop and SRAM clock pin 5 cells below the clock pin

Before the repair, setup read -2.72 ns. The worst path starts at
``u_score_chain.stage_q[32]``, whose output drives 0.34 pF with a 4.4 ns
edge into the lane-sum adder. The next, -1.74 ns, is the gating check of
``u_ring_slave.u_core.u_config_gate``: its enable takes the core reset at the
end of the reset's buffer tree, and the gate's clock is 2 ns earlier than the
flops'. The repair brought setup to 0.00 ns and hold to +0.06 ns, as on
release 1.3's tree (+0.02 and +0.06 ns).

The power estimate with no clock defined, every pin annotated from a
zero-delay workload run of Q3's own netlist (99.65% of the pins; the rest
lie behind SRAM outputs, whose activity the timer keeps unknown):

.. list-table::
   :header-rows: 1

   * - Database
     - Estimate at the tree (mW)
     - Sign-off ``power_mw`` (mW)
   * - release 1.3, run D6
     - 143.21
     - 144.97
   * - Q3
     - 124.07
     -

The macros fell from 34.94 to 23.03 mW, the registers from 28.31 to 23.14 mW
and the clock tree from 15.50 to 13.52 mW. On D6 the estimate read 1.76 mW
below the sign-off, so Q3 points to about 126 mW against the goal of 132.
The full run (D8) was started from Q3's RTL and scripts, with the SRAM gate
trim ending at sdlclkp_2.
