Bluegill-ACQ specification
==========================

The acquisition engine locks the terminal's receiver at every beam switch
from the one synchronization dummy frame (BHSync) that the gateway sends. It
watches the sample stream, finds the synchronization field at the end of that
frame down to -10 dB SNR, and returns the frame timing, the carrier frequency
offset and the 3-bit signalling field. The method is the three-step receiver
of Giraud, Lesthievent and Méric, "Receiver synchronisation based on a single
dummy frame for DVB-S2/S2X beam hopping systems", Section II and Fig. 4. We
keep its field structure and its three steps and fix every width, rounding
and order here, so that the RTL and the reference model agree bit for bit.

The block is one flat level ``acq`` on sky130hd, clocked at 90 MHz. The ports,
records and registers are in the interface document ("Interface of the
acquisition engine"). The floorplan is derived in "Floorplan of acq".

Synchronization field
---------------------

The field has 33 blocks of 28 symbols, in the order P0, CW0, P1, CW1, ...,
CW15, P16. Block b (0 to 32) is a pilot P(b/2) when b is even and a codeword
block CW((b-1)/2) when b is odd. Every symbol of block b is multiplied by
the chip ``chip_b[t]`` of its own code SS_b (t = 0 to 27, in the order sent).

* Pilot symbol: e^(j pi/4) x chip_b[t].
* Codeword symbol of CW_i: d_i x e^(j pi/4) x chip_b[t], with
  d_i = (-1)^popcount(i AND (2f + 1)) for the field value f (0 to 7). This is
  the first-order Reed-Muller codeword of the row 2f + 1 of the 16-point
  Walsh-Hadamard matrix. The least significant bit of the row is forced, so
  that two consecutive bits always differ, as the reference paper asks.

The paper leaves the scrambling codes open, so we define our own from a
preferred pair of maximal-length sequences. Let u and w be the sequences
whose first 11 bits are all 1, with

    u(i + 11) = u(i + 2) XOR u(i)                             (x^11 + x^2 + 1)

    w(i + 11) = w(i + 8) XOR w(i + 5) XOR w(i + 2) XOR w(i)   (x^11 + x^8 + x^5 + x^2 + 1)

Both have period 2,047, and their periodic cross-correlation takes only the
values -1, -65 and 63. Chip t of block b takes v = 2 u(28 b + t) + w(28 b + t)
and is j^v, that is +1, +j, -1 or -j for v = 0, 1, 2, 3. The field uses the
first 924 bits of each sequence. Note that bit pairs of a single sequence
would not do, because both bits of a pair are shifts of the same sequence
and the codes of the later pilots then match the field about 509 symbols
away.

For a noise-free field (pilot parts of 40 LSB, no frequency offset, zero
samples outside the field) the score peaks at E + 1 with 10,481 to 10,593,
depending on the field value. More than 3 samples away from E + 1 it is at
most 308, 2.91% of the peak (field value 4, at E - 239). A search on any mark
more than 3 samples from E + 1 gives a transform peak of at most 15.1% and a
field sum of at most 11.8% of the field's own (13,971,825 and 53,060).
``make code-check`` computes these figures and fails above 3%, 20% and 15%.

Samples come two per symbol (18 Msps at 9 Mbaud). Block b of a field whose
last sample has index E ends at sample E - 56 (32 - b), and its chip t lines
up with sample E - 56 (32 - b) - 54 + 2t. Pilot P(k + 1) follows P(k) by 112
samples.

Detection
---------

Correlations
~~~~~~~~~~~~

Let x(n) = x_I(n) + j x_Q(n) be accepted sample n (8-bit signed parts).
Samples before the first one after reset are undefined, and no record
depends on them, since an alarm needs 1,850 accepted samples. The detector
works on smoothed samples

    z(n) = x(n - 2) + 2 x(n - 1) + x(n)

with 10-bit signed parts (-512 to 508). The weights match the pulse of a
signal sampled twice per symbol, whose odd samples carry half of each
neighbouring symbol, and gain about 1.8 dB at the correlator output. The
smoothing is causal, so it adds no wait for a later sample, and the score
of a field whose last sample is E peaks at sample E + 1. For code b and
sample n:

    c_b(n) = sum over t = 0..27 of conj(chip_b[t]) x z(n - 54 + 2t)

Multiplying by a chip's conjugate is a swap and a negation: x times -j is
x_Q - j x_I. Each part of c_b fits 16 bits (at most 28 x 512). The detector
needs the 17 pilot codes (b = 0, 2, ..., 32) at every sample. We write
c_k(n) for the correlation with the code of pilot P(k).

Rounding
~~~~~~~~

* r8(v) = clamp((v + 32) >>> 6, -127, 127), applied to each part of a
  correlation before it is stored or multiplied.
* r12(v) = clamp((v + 4) >>> 3, -2047, 2047), applied to each part of a
  product.

Here >>> is an arithmetic shift (floor), and clamp limits a value to the
range given.

Differential products and score chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For k = 0 to 15, with a = r8(c_k(n - 112)) and b = r8(c_(k+1)(n)):

    p_k(n) = r12(a_I b_I + a_Q b_Q) + j r12(a_Q b_I - a_I b_Q)

which is a x conj(b), rounded. The score chain sums the products down the
field:

    S_0(n) = p_0(n),   S_k(n) = S_(k-1)(n - 112) + p_k(n),  k = 1..15

so that S_15(n) = sum over k of p_k(n - 112 (15 - k)). The partials S_0 to
S_14 are stored with 16-bit parts, since 15 x 2,047 fits, and S_15 is formed
with 17-bit parts. Nothing wraps.

Magnitude and score
~~~~~~~~~~~~~~~~~~~

For a complex value with parts I and Q, let A = max(abs(I), abs(Q)) and
B = min(abs(I), abs(Q)). The magnitude estimate is

    mag = ((15 A) >> 4) + ((15 B) >> 5)

which lies within -6.3% and +4.8% of the true magnitude at any phase, so the
threshold does not move with the frequency offset. The score of sample n is
mag(S_15(n)), at most 46,057.

S_15(n) is complete from sample 1,848 on, once 1,849 samples have been
accepted since reset, because it reads c_0(n - 1,792), whose taps start at
z(n - 1,846) and so at sample n - 1,848. The delay lines hold nothing defined before that, which is
one reason for the 1,850-sample rule below.

Alarm and mark
~~~~~~~~~~~~~~

An alarm is raised for sample m when the score of m is above
``ALARM_THRESHOLD`` and the conditions of the interface document hold: armed,
a reserved pair, at least 1,850 samples accepted since the core reset, and
no search in progress. The correlators, delay lines and capture buffer run
whether armed or not, so an arm just before the field is enough. A later
score above the threshold and above the mark's can supersede a search (the
interface document, Arming and reports), so a search started by noise
before the field does not cost the field.

At high SNR the sidelobe of the peak, one to three samples early, can cross
the threshold first. The mark M is therefore the sample with the largest
score among m to m + 8, the earliest on a tie. The scores of that window are
compared whatever the threshold. The alarm record does not wait for the mark.

Search and decoding
-------------------

The capture buffer holds the last 2,048 accepted samples and is written
continuously, also during a search. The search starts once sample m + 11 has
been accepted, so that every sample up to M + 2 is stored, although the
hypotheses below need samples only up to M. It reads the
oldest samples first, and the writer, at one sample every L cycles, stays
more than 180 samples behind the field's first sample.

Timing hypotheses
~~~~~~~~~~~~~~~~~

The score of a field peaks one sample after its end, so the hypotheses are
centred on M - 1. For each h in {-1, 0, +1} the field's last sample is
E = M - 1 + h, and all 33 block correlations are recomputed at full precision
from the unsmoothed samples of the capture buffer:

    C_b(h) = sum over t of conj(chip_b[t]) x x(E - 56 (32 - b) - 54 + 2t)

The pilot energy is G(h) = sum over k = 0..16 of mag(C_2k(h)). The
hypothesis h_G for the transform starts at 0, and is replaced by -1 if
G(-1) > G(0), then by +1 if G(+1) is above the best so far. The energy only
picks the pilots that give the frequency. The timing is chosen later from the
field sums, because a sum of magnitudes picks a neighbouring sample in about
0.3% of frames at -10 dB.

Frequency transform
~~~~~~~~~~~~~~~~~~~

Let P_k = C_2k(h_G). The table e(i) = Tc(i) + j Ts(i), i = 0..255, holds
Tc(i) = round(511 cos(2 pi i / 256)) and Ts(i) = round(511 sin(2 pi i / 256)),
rounded to nearest. For k_bin = 0 to 127:

    X(k_bin) = sum over k = 0..16 of P_k x conj(e((2 k_bin k) mod 256))

computed exactly (each part fits 28 bits). The bin k* is the one with the
largest mag(X), the lowest on a tie. The transform confirms the frame when
mag(X(k*)) > ``DFT_THRESHOLD``. A frequency offset of F cycles per symbol
puts the peak near bin 7,168 F mod 128. The paper's offsets up to 0.003 per
symbol give bins within 22 of zero.

Field sums
~~~~~~~~~~

Each hypothesis is then scored on the whole field, pilots and codewords
together, at the bin k*. Let k_s be k* read as a signed 7-bit number
(k* - 128 when k* >= 64) and q_i = (k_s (2i + 1)) mod 256, the phase at the
centre of CW_i. The unsigned bin would turn q_i by half a cycle for every
negative offset. For each h in {-1, 0, +1}, exactly:

    A(h) = sum over k = 0..16 of C_2k(h) x conj(e((2 k* k) mod 256))

    B_i(h) = C_(2i+1)(h) x conj(e(q_i)),   i = 0..15

and for each field value f = 0 to 7:

    Y(h, f) = (A(h) + sum over i of (-1)^popcount(i AND (2f + 1)) B_i(h)) >>> 9

    F(h, f) = mag(Y(h, f))

Each product part is at most 3,584 x 1,022 in size, so A and the signed sum
of the B_i fit 27-bit parts, their sum 28 bits, and Y 19 bits. F is at most
332,000. The pair (h*, f*) is the one with the largest F, taken in the order
h = -1, 0, +1 and within each h f = 0 to 7, the first on a tie. The field is
f*, the field's last sample is M - 1 + h*, and the decoder confirms the frame
when F(h*, f*) > ``WHT_THRESHOLD``.

A wrong field value leaves the codeword sum near zero, and a neighbouring
sample halves every correlation of a field on the sample grid, so the field's
own F stands about twice as high as any other candidate's.

Outcome
~~~~~~~

A search locks when both confirmations hold, and otherwise fails (reason 1
when the transform does not confirm, else 2). A lock gives the lock record, the correction output and the end of the
arm. Record and output formats are in the interface document.

Cycle budget of the search
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - mark window and wait for sample m + 11
     - 12 samples, 60 at 18 Msps
   * - 33 correlations at three hypotheses, one word of each capture macro
       per symbol
     - 924, plus about 47 lost to capture writes
   * - pilot energies and choice
     - about 40
   * - 128 bins at two complex products per cycle
     - 1,088
   * - field sums: three passes of 17 pilot and 16 codeword products,
       magnitudes and choice
     - about 120
   * - outcome and report
     - a few
   * - total
     - about 2,330, against the limit of 3,000

Three transforms, one per hypothesis, would need 3,264 cycles for the
transforms alone, so the transform runs once, on the pilots that the energy
picks, and each hypothesis is then summed at the bin k* alone. The passes
use the transform's multipliers and twiddle table.

Architecture
------------

Everything but the ring slave runs on ``clk_core``. A slot starts at each
accepted sample and lasts L = ceil(17 / ENGINES) cycles. The window, the slot
counter, the delay-line addresses and the capture pairing advance once per
accepted sample, never on a free-running count, because slower carriers give
valids further apart and unevenly spaced.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - sample window
     - ``acq_window``
     - port register, slot rule, 56-sample shift register
   * - correlator bank
     - ``acq_corr_bank``, ``acq_corr_engine``
     - ``ENGINES`` despreaders of 28 taps, 17 pilot codes per slot
   * - pilot delay line
     - ``acq_pilot_delay``
     - c_0 to c_15 of each sample, read back 112 samples later
   * - differential detector
     - ``acq_diff_detect``
     - 16 products per sample on four time-shared multipliers
   * - score chain
     - ``acq_score_chain``
     - S_0 to S_14 in SRAM, S_15 and its magnitude
   * - capture buffer
     - ``acq_capture``
     - last 2,048 samples, read by the search
   * - frequency search
     - ``acq_freq_search``
     - three hypotheses, energy choice, 128-bin transform
   * - signalling decoder
     - ``acq_sig_decode``
     - complex Walsh rows of the field sums, magnitudes, field and confirmation
   * - controller
     - ``acq_ctrl``
     - arm, alarm, mark, search sequencing, report queue, correction output
   * - ring slave
     - ``acq_ring_slave``
     - frames, register file, crossings to the core

The special cells stand behind wrappers: ``acq_sram``
(sky130_sram_2kbyte_1rw1r_32x512_8), ``acq_clock_gate``
(sky130_fd_sc_hd__sdlclkp_4), ``acq_clock_mux`` (sky130_fd_sc_hd__mux2_4),
``acq_sync`` (two-flop synchronizer) and ``acq_reset_sync``.

Engine count
~~~~~~~~~~~~

``ENGINES`` is 4 or 5. Four engines give 20 code slots in five cycles for 17
codes, so the block accepts one sample every fifth cycle (18 Msps). Five
engines give a four-cycle slot and 22.5 Msps. The count is set by the first
synthesis, to the value nearer 36,000 instances (run records, "Engine
count").

Memories
~~~~~~~~

All eight memories are sky130_sram_2kbyte_1rw1r_32x512_8. Port 0 writes and
port 1 reads. Read data leaves a macro after the falling edge and is
registered at the next rising edge by a flop at the pins, with no logic
between. Writes are full words, so ``wmask0`` is tied high.

.. list-table::
   :header-rows: 1

   * - Store
     - Macros
     - Word
     - Address
     - Per slot and macro
   * - pilot delay
     - PDL0, PDL1
     - two 16-bit correlations (8-bit I, 8-bit Q)
     - 4 (n mod 112) + w, w = 0..3
     - 4 writes, 4 reads
   * - score chain
     - SC0 to SC3
     - one partial (16-bit I, 16-bit Q)
     - 4 (n mod 112) + s, s = stage within the macro
     - up to 4 writes, 4 reads
   * - capture
     - CAP0, CAP1
     - two consecutive samples
     - word w = n[10:1] lies in CAP w[0] at address w[9:1]
     - one write per two samples, reads only by the search

PDL0 holds c_0 to c_7 and PDL1 holds c_8 to c_15. SC0 to SC3 hold the
stages 0 to 3, 4 to 7, 8 to 11 and 12 to 14. A delay-line word is read in
the slot in which its new value is written, and every read of an address is
issued at least one cycle before the write of that address, so that the read
returns the value from 112 samples earlier. The two ports of a macro never
address one word in the same cycle; an assertion in ``acq_sram`` checks it
in simulation. Three consecutive samples lie in one word of each capture
macro, so the search reads one word of each per symbol and forms the three
hypotheses at once. A capture write has priority over a search read on port
0 and the read waits one cycle. Port 1 of the capture macros is unused, with
``clk1`` tied low and ``csb1`` high.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The alarm must be offered within 20 cycles of the cycle in which sample m is
valid at the port. Code 16 is computed in the first cycle of its slot, and
c_15(n - 112) and S_14(n - 112) are read ahead, so the path is:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - port register
     - 1
   * - window shift
     - 1
   * - engine: tap select and three adder stages
     - 3
   * - rounding to 8 bits
     - 1
   * - product with c_15(n - 112), rounded to 12 bits
     - 2
   * - add S_14(n - 112)
     - 1
   * - magnitude estimate
     - 2
   * - threshold and mark compare
     - 1
   * - alarm decision into the queue's push stage
     - 1
   * - report register
     - 1
   * - total
     - 14, leaving 6

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Reaches
   * - ``clk_core``
     - south pin, chip PLL
     - 11.111 ns
     - all core flops, the 14 used SRAM clock pins, through 32 clock gates
   * - ``ring_clk``
     - north pin, ring master
     - 40 ns
     - ring slave
   * - ``scan_clk``
     - south test pin
     - 40 ns
     - both trees, in shift mode only

``acq_clock_mux`` at each functional root selects ``scan_clk`` when
``test_mode`` is 1. Every clock gate is an ``acq_clock_gate`` with its test
enable on ``scan_en``, so shift mode opens them all (Clock gates, below).
Both trees are balanced to the same insertion delay, with a
target of 3.2 ns at the slow corner (limit 3.5 ns) and a skew target of 0.3 ns
(limit 0.6 ns). No scheduled offset is planned. The SRAM clock pins are
balanced into the window of the flops' arrivals, and a pin that closure
schedules earlier or later for a read or write path is listed in the offset
table (constraints/clock_offsets.csv) with its reason and target, which it
must meet within 0.15 ns. The clock check writes the table with the achieved
arrivals, even when it is empty.

Clock gates
~~~~~~~~~~~

Every clock gate of ``clk_core`` replaces a cell of the tree, so it never
adds a stage. The search and decoder gates and the bank gates stand on the
trunk in place of the centre buffer and drive their banks' own region
buffers. Each SRAM port gate stands at its macro's clock pin as that pin's
leaf. No gate drives a flop directly, and every flop and SRAM clock pin lies
five cells below the clock pin (mux, pin buffer, centre cell or gate,
region, leaf). A
gate's enable comes from a register, or from a register through a few gates,
one cycle ahead of the load, because the gate's clock leads its bank's flops
by the region and leaf buffers. A gated bank loads at every edge that its
gate passes, with no hold mux, so a wrong enable is seen at the ports. The
reason and the expected saving of each gate are in the power note.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - Enable
   * - ``u_search_gate``
     - frequency search
     - search running (controller)
   * - ``u_decode_gate``
     - signalling decoder
     - decode running (search)
   * - ``u_freq_search.u_pilot_store_gate``
     - pilot stores of the three timing hypotheses
     - search running and pilot store shift
   * - ``u_freq_search.u_codeword_store_gate``
     - codeword stores of the three timing hypotheses
     - search running and codeword store shift
   * - ``u_window.u_window_gate``
     - sample window, sample index and row
     - sample accepted, or core in reset
   * - ``u_pilot_delay.u_code_9_gate``
     - ``code_9_q``
     - slot stage 6
   * - ``u_pilot_delay.u_code_12_gate``
     - ``code_4_q``, ``code_12_q``
     - slot stage 9
   * - ``u_score_chain.u_stage_11_gate``
     - ``stage_11_q``
     - slot stage 8 of lane 3
   * - ``u_score_chain.u_score_gate``
     - score and its sample index
     - slot stage 10 of lane 3, or core in reset
   * - ``u_capture.u_pair_gate``
     - ``even_sample_q``
     - even sample accepted
   * - ``u_capture.u_write_data_gate``
     - ``port_write_data_q``
     - odd sample accepted
   * - ``u_ctrl.u_score_stage_gate``
     - score, index, threshold and mark compares, eligibility
     - score valid, or core in reset
   * - ``u_ctrl.u_decision_gate``
     - mark, sample offset, the search's thresholds, last outcome
     - score registered, or search done, or core in reset
   * - ``u_ctrl.u_counter_gate``
     - the five event counters
     - an event registered at the last edge, or core in reset
   * - ``u_ctrl.u_queue_gate``
     - the report queue's entries behind the port register, and their count
     - a push on its way or a record taken at the last edge, or core in
       reset
   * - ``u_capture.u_read_data_gate``
     - read data registers of both capture macros
     - a capture port read at the last edge
   * - ``u_ring_slave.u_core.u_config_gate``
     - configuration copy ``config_cdc_q``
     - new configuration toggle seen while the ring runs, or core in reset
   * - ``u_ring_slave.u_core.u_snapshot_gate``
     - status snapshot ``status_held_q``
     - snapshot timer at zero while the ring runs
   * - ``u_port0_gate`` of each SRAM (8)
     - ``clk0``
     - port 0 select for the coming edge
   * - ``u_port1_gate`` of PDL0, PDL1 and SC0 to SC3 (6)
     - ``clk1``
     - port 1 select for the coming edge

Gates that open in reset do so because the bench holds the reset low from
time 0, and an asynchronous reset with no falling edge acts in simulation
only on a clock edge. The ring domain has no gate: its tree comes from the
tree builder, which puts a gate above a subtree of its own and adds two
stages (trial Q2: gated ring flops 6 cells below the pin, free ones 4).
Port registers are never gated, nor any bank that a port input loads in the
same cycle.

Crossings
~~~~~~~~~

* Configuration goes to the core as a held bus with a toggle handshake.
  Each transfer carries the whole configuration.
* Status goes to the ring as a held snapshot with a toggle handshake. It
  carries the counters, the status bits, the last outcome, the core's
  configuration and the core's reload request.
* Single bits, and each domain's view of the other's reset, pass through
  ``acq_sync``.
* A receiver copies the sender's synchronized toggle into its own
  last-seen flop while it sees the sender in reset, so a toggle that clears
  with the sender's reset is never taken for a request. The toggle is delayed
  two cycles behind the reset state on the receiving side, so the reset is
  always seen first.
* The core takes no snapshot while it sees the ring in reset, and takes one
  in the first cycle in which it sees the ring running again. Every send
  from before the ring reset has then been loaded or dropped, and the ring
  takes no snapshot before its third edge after the release, so the copy
  that the ring reloads is the configuration that the core uses.
* Each crossing path is bounded by set_max_delay 11.1 ns in the constraints.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are asynchronous and active low. Each goes
through its own ``acq_reset_sync``, which asserts and releases the internal
reset on the second rising edge of its clock, so both edges are timed. The
internal reset clears the flops of its domain. While ``test_mode`` is 1 the
internal resets are held released. The outcome of a reset of one domain
alone, and the first cycle that accepts an access after each release, are
in the interface document.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - Clocks
     - Case analysis
   * - functional
     - ``constraints/acq_func.sdc``
     - ``clk_core``, ``ring_clk``
     - ``test_mode`` 0, ``scan_en`` 0
   * - scan shift
     - ``constraints/acq_shift.sdc``
     - ``scan_clk``
     - ``test_mode`` 1, ``scan_en`` 1

Every flop is a scan flop, in eight chains. Chain 7 holds the ring domain and
chains 0 to 6 the core domain, stitched by placement, so no chain crosses
trees and no lockup latch is needed. No chain ends on the first stage of a
synchronizer. The SRAMs are outside the chains.
