Verification
============

The top-level testbench (``tb/acq_tb.sv``) drives the ports of ``acq`` as the
front end, the demodulator controller and the ring master would, and checks
every output against a bit-exact model of the specification
(``tb/acq_model_pkg.sv``). The signal generator (``tb/acq_stimulus_pkg.sv``)
builds synchronization fields with the specification's codes, surrounded by
random QPSK symbols, with a carrier frequency offset, a fractional timing
offset, complex Gaussian noise and 8-bit clamping. Es/N0 is the symbol power
at the sampling instant over the complex noise variance of one sample. The
SRAM model and the pending list are locked.

Every record is compared word for word and in order with the model, and
every lock also against the frame that was sent. The timing index must be
the sample nearest the true end of the field (within T/4), the field must be
the one sent, and the bin must lie within one bin of the true offset (two at
-10 dB). Frames read from a file carry no offset, so only their timing and
field are checked against the file. Each correction pulse, the register
values read over the ring, the pass-through of every ring byte and the
latency bounds are checked too. A watchdog ends a run that hangs.

The correction pulse is checked at the ports in every run, against the lock
record it belongs to:

* A lock record offered by an empty queue (``ctl_report_valid`` low in the
  cycle before) must be offered in the cycle of its ``fe_corr_valid`` pulse.
* A lock record offered behind other records must come after its pulse, with
  ``ctl_report_valid`` high in every cycle from the pulse to the record.
* ``fe_corr_timing`` must equal the record's timing index, and
  ``fe_corr_freq`` the step that the interface gives for the record's bin.
* No lock record may be offered without a pulse before it, and no pulse may
  be left without a lock record at the end of a run. A core reset drops the
  pulses whose records it clears.

With the expected lead set to one cycle instead of zero, the ``workload``
run fails on each of its locks, for example::

   ERROR [cycle 16281] lock record 2405acf0 (lock f=2 k=1 h+1=1 timing=2767
   reason=0) offered by an empty queue in cycle 16281, fe_corr_valid in cycle
   16281 (expected 16280)

The ``backpressure`` run passes with that lead, because its lock records
wait behind their alarm records and fall under the second rule.

Thresholds
----------

The runs program the documented thresholds, ``ALARM_THRESHOLD`` = 70,
``DFT_THRESHOLD`` = 600,000 and ``WHT_THRESHOLD`` = 5,000, which hold for a
total input level of 30 LSB rms. The noise of the bench has that level (a
complex variance of 900), and fields add their signal on top of it. In the
second part of ``high_snr`` signal and noise together are at 30 LSB rms.
Noise alone passes 70 at about one sample in 7,000 (28 of 198,150 in the
threshold study), so ``noise`` can raise alarms, and each must end in a fail
record that matches the model.

The model computes the detection and search arithmetic bit for bit:

* The detector correlates the smoothed samples x(n - 2) + 2 x(n - 1) + x(n)
  and rounds with r8(v) = (v + 32) >>> 6, so the score of a field peaks at
  E + 1.
* The search correlates the raw samples at E = M - 1 + h for h = -1, 0 and
  +1, and chooses h* and f* by the largest field sum F(h, f). Records and
  the correction output carry M - 1 + h*.

We checked the model against the code check's NumPy functions (``scores``
and ``searches``) on three noise-free fields, four noisy frames from -10 to
+10 dB and the low-SNR frames, with a small program that prints the
model's results. Every score of 53,608 samples and every result of 687
searches (timing, h*, f*, bin, transform peak, F, the three pilot energies,
the energy choice and the outcome) agreed.

Runs that place a field relative to its alarm follow the peak at E + 1.
``thresholds`` forces alarms at E - 8 and E + 2 (before E - 9 and E + 1), and
``high_snr`` counts an early alarm when it lies before E + 1. The frame
without codewords in ``false_alarm`` is sent at an amplitude of 8, where its
pilots alone give F of about 4,100 against 5,000, so it still fails with
reason 2.

Runs
----

The design check allows twelve bench runs, and all twelve are in use, so a
new check joins an existing run as a further part.

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives
     - What it shows
   * - ``workload``
     - four fields at -10 dB, one sample every fifth cycle
     - sustained rate, alarm and report latency (the three figures), and the
       activity for power
   * - ``rate14``
     - valids 5 to 7 cycles apart
     - slots follow the accepted samples (DR-1)
   * - ``amplitude``
     - noise-free fields at 16, 51 and 127 LSB
     - rounding and saturation, no wrap (DR-2)
   * - ``resets``
     - each reset alone in mid-traffic after odd and even ring write counts
     - configuration kept or reloaded, accesses in the first cycle after
       each release (DR-3, DR-6, second review case 5)
   * - ``resets``, second part
     - 121 configuration writes cut by a ring reset, with ``rst_ring_n``
       falling from one ring cycle before the edge that takes byte 6 to
       three cycles after it and low for 2.12 to 2.60 cycles, each followed
       by a ring reset of three cycles with no write near it
     - the ring serves every access whose byte 1 comes more than 16 ring
       cycles after a release, and the register reads the old or the new
       value, the same after both resets
   * - ``backpressure``
     - ``ctl_report_ready`` low for 10,000 cycles across two acquisitions
     - no record lost, refused arm counted (DR-4)
   * - ``backpressure``, armed ahead
     - frames 2 and 5 of ``tests/cases/low_snr_frames.hex`` and fields at
       +16.3, 0, +20, +5 and +10 dB on the sample grid, each armed with its
       sample 2,046 before E after a switch strobe, with
       ``ctl_report_ready`` low from the arm until sample E + 640
     - every field locks at E with its field, after supersedes without a
       pair and fail records held back
   * - ``false_alarm``
     - forced alarms 4, 100, 226 and 1,000 samples before a field
     - the field supersedes the false alarm and locks (DR-5, case 3)
   * - ``high_snr``
     - +10 and +20 dB with 0.2 T timing offsets
     - sidelobe crossings still lock on the peak (DR-7, case 1)
   * - ``high_snr``, second part
     - ten fields, two each at -10, 0, +5, +10 and +20 dB, at offsets up to
       0.003 cycles per symbol, each armed 200 samples before its first
       sample and long after the previous lock
     - exactly one lock record and one correction pulse per field, at its
       end and with its field, and no lock before the field has ended
   * - ``freq_edges``
     - -10 dB at offsets of +0.003 and -0.003 cycles per symbol
     - both ends of the offset range (DR-12)
   * - ``arm_edges``
     - arm at the field start, arm and switch in one cycle, arm during a
       search, valids closer than a slot
     - arming and room rules (cases 2 and 4)
   * - ``noise``
     - noise alone
     - no lock, records as the model's
   * - ``noise``, second part
     - the eight -10 dB frames of ``tests/cases/low_snr_frames.hex`` after
       2,000 zero samples, each armed with its sample 2,046 before its last
       field sample E, at the documented thresholds
     - every frame locks at E with the field of
       ``tests/cases/low_snr_fields.hex``, one lock and one correction pulse
       between its arm and the next
   * - ``ring``
     - every register, unmapped addresses, frames for other nodes
     - register map and frame protocol
   * - ``thresholds``
     - fields at 0 to +5 dB with the confirmation thresholds one step either
       side of the model's values
     - one step of error in the transform peak, the hypothesis choice or the
       field sums changes a record

With the build, the bench check of the sign-off command takes 41 s at
90 MHz and 42 s at 100 MHz, and the twelve runs take about 11.7 s of
simulation. The check reads an alarm latency of 14 cycles and a report
latency of 2,316 cycles. Coverage reaches 98.3% of lines and 98.4% of
branches.

The low-SNR frames of the second part of ``noise`` are frames 302, 340, 546,
766, 771, 944, 1,081 and 1,360 of the threshold study at -10 dB (seed 11).
They are the frames on which the threshold study of commit 446dcad, with its
thresholds 250 / 1,000,000 / 40, missed the field or locked at E + 1. That
study did not model superseding. ``make low-snr-frames`` writes them again and
compares them with the committed files.

On the RTL of commit 446dcad every run fails at its first alarm, because that
RTL computes the earlier scores, so the low-SNR part is not reached::

   ERROR [cycle 9542] record 173d0061 (alarm m=1853 score=97) transferred while the model holds none

With that commit's RTL, model, thresholds and timing E = M + h together, the
model matches the RTL on all 12 records and the part fails. Frames 0 and 4
lock at E + 1, frames 1 and 2 fail with reason 2, frames 3, 5 and 7 raise no
alarm, and only frame 6 locks at E, after a superseded search::

   ERROR [cycle 53767] frame 0 locked at timing 1909, the field ends at sample 1908
   ERROR [cycle 153528] noise, low-SNR frames: 3 lock records for 8 fields

Apart from the armed-ahead parts of ``high_snr`` and ``backpressure``, the
runs arm a field at 0 dB or more at most 9 samples before its end, and arm
earlier only at -5 and -10 dB. The second part of ``high_snr`` arms strong
fields long before their end, so it sees a code that matches a strong field
elsewhere. With the single-sequence codes of commit fd88c1f in both the RTL
and the model, the other eleven runs pass and this part fails on two of its
ten fields. Each is locked 1,018 samples before its end, which ends the arm
and loses the field::

   ERROR [cycle 96141] lock at timing 2175 lies on no frame (stream position 18559)
   ERROR [cycle 266721] frame 5 (field end at stream position 19577, 20.0 dB, offset -0.0019) never locked

The other field is field 6 at +10 dB and -0.0029 cycles per symbol. With the
codes of the specification every run passes at both grades.

The second part of ``resets`` checks that a ring reset which cuts a write
short leaves the ring's copy and the core's configuration equal (Interface of
the acquisition engine, Resets). The read after the later reset shows the
core's value, so the two reads must agree. Most trials write
``ALARM_THRESHOLD``, and eight each write ``DFT_THRESHOLD`` and
``WHT_THRESHOLD``. Every trial first writes the other value and waits 20 ring
cycles or more, so it starts with both sides equal. The write of each trial
starts one ring cycle later than the last, modulo 80, so that it meets the
core clock and the core's snapshots at a new phase each time.

On the RTL of commit 446dcad the part fails four of its 121 trials. In each
one the core takes the write and the ring reloads the earlier value, for
example::

   ERROR [cycle 98513] resets, cut write 15: ALARM_THRESHOLD 0001f401 to 00002121, rst_ring_n low -0.425 ring cycles from byte 6 for 2.120: reads 0001f401 after the reset and 00002121 after a later ring reset
   ERROR [cycle 155894] resets, cut write 114: DFT_THRESHOLD 5a5a0f0f to 00c33ca5, rst_ring_n low -0.465 ring cycles from byte 6 for 2.160: reads 5a5a0f0f after the reset and 00c33ca5 after a later ring reset

Which trials fail depends on the phase at which the write meets the core,
which the ports do not show.

Late change to IGNORED_ALARMS
-----------------------------

``IGNORED_ALARMS`` counts a score above the threshold during a search only
while the engine is armed (Interface, Arming and reports). ``acq_ctrl`` gates
the count by its armed register, and the model and the bench check it as
follows.

* The model counts an ignored score only while armed. A score whose
  comparison meets a switch strobe in the same or the next cycle is decided
  exactly. A strobe up to 10 cycles after the sample's valid stops its count,
  and one 11 cycles after does not.
* An arm strobe near a score leaves that score's count open, since the bench
  knows whether the arm is taken only later. A count that the model made
  may then be missing from the register, and one that it left out may be
  there. The range check reads ``model - undetermined <= IGNORED_ALARMS <=
  model + possible``, and search ends and threshold changes widen it only
  while the model is armed.
* ``arm_edges`` contains a switch strobe during a search at +5 dB, placed 11
  cycles after one tail score (still counted) and, after a paused re-arm, 10
  cycles after another (not counted), followed by 50 scores above the
  threshold in the search without an arm. The register is read at two
  settled points around the segment and must move exactly as the model's
  count, with no open score between them.
* ``backpressure`` contains an arm refused during a search with the report
  queue held full, which ends the arm, followed by 53 scores above the
  threshold before the search ends. It is checked exactly in the same way,
  and ``REFUSED_ARMS`` must read one higher.

The bench of release 1.3 fails exactly these two runs on the RTL of release
1.2 (commit 771c4ee), which counts every score above the threshold during a
search::

   ERROR [cycle 78435] arm_edges, switch in a search: IGNORED_ALARMS reads 68, the model has 17 (0 of them undetermined, 0 more possible)
   ERROR [cycle 65443] backpressure, arm refused in a search: IGNORED_ALARMS reads 643, the model has 592 (5 of them undetermined, 0 more possible)

Hand mutants of the gated line fail that bench too.
``ignored_event & !armed_q``, a constant 0 and an inverted event fail 11 or
12 of the twelve runs, and gating by ``armed_d`` or one cycle late fails
``arm_edges`` by one score.

Arm strobes are still judged within a range, so the cycle of an accepted or
refused arm is pinned only through the switch strobe's rule, which shares
the gate.

Held fail records
-----------------

With the report queue held, alarms that noise and sidelobes raise before a
field can use up its entries, and the field must still lock (Interface of
the acquisition engine, Arming and reports). The armed-ahead part of
``backpressure`` checks this with the thresholds of the other runs. Every
generated field there raises its first alarm well before its end, so its
second search has no pair. Over the part, the model predicts 9 supersedes
without a pair and 7 alarms that take the entry of a held record, and the
part fails if either kind is missing.

With the controller of commit 0a64a08, which ends the arm at a fail with no
room and lets no supersede go without a pair, five of the seven fields do
not lock and the part fails, for example::

   ERROR [cycle 118099] record 18: expected 22217b10 (lock f=1 k=8 h+1=1 timing=1969 reason=0), got 356d3f78 (fail f=2 k=91 h+1=1 timing=1015 reason=2)
   ERROR [cycle 206046] backpressure, armed ahead with ready low: 0 lock records and 0 fe_corr_valid pulses between the arms of the field 1 at 16.3 dB, offset 0.0011, ending at sample 22449 (index 1969)

The ports show neither a held record nor the end of its search. The bench
ends such a search as long after the valid of sample m + 11 as the longest
search whose outcome it saw join the queue (2,270 to 2,275 cycles in
``backpressure``), and reports a score above the threshold that meets the
span of seen lengths as ambiguous stimulus. Before any search has been
seen, every score that the model ignores in such a search is reported.

Surviving mutants
-----------------

The mutant check of the sign-off command, run on the current sources, caught
28 of 30 drawn mutants and 15 of 20 in control logic. Seven survive every
bench run. By the RTL and the specification, three of them (22, 108 and 115)
are equivalent. Mutant 19 needs a stimulus whose cycle no port shows, and
114 more time than a run has. Mutants 101 and 109 are visible at the ports
and no run catches them. These arguments rest on reading the RTL and on
every run passing with the mutant applied, not on a proof.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no run sees it
   * - 19
     - first stage of the ``ring_running`` synchronizer never reset
     - ``ring_running`` rises one clk_core cycle earlier after a core reset.
       Only a configuration toggle seen in the second cycle after the
       release is treated differently, and the core still holds the ring's
       full copy within the 16 ring_clk cycles that the interface allows.
       Only the moment of the ``STATUS`` [3] snapshot moves, which the
       interface leaves open, and no port shows when to place a test.
   * - 22
     - bit 4 of engine 3's Q sum stuck at 0
     - Equivalent. r8 adds 32 and shifts by 6, so its result depends only on
       bit 5 and above.
   * - 101
     - ``taken_q`` of the report queue never reset
     - Not equivalent (below).
   * - 108
     - ``state_q == STATE_FINISH`` held true for ``search_bin``
     - Equivalent. The controller reads the search's outcome registers only
       while ``search_done`` is high (the frequency and timing one cycle
       later), and none of their sources changes between the finish state
       and those reads.
   * - 109
     - ``fail_event_q`` of the counters never reset
     - Not equivalent (below).
   * - 114
     - ``FAILS`` saturation constant, bit 13 inverted
     - Seen only by a fail record that arrives with ``FAILS`` at 0xFFFF.
       The register is read-only, and 65,535 fails take at least 2.95
       million cycles (superseded searches, 45 cycles each), over seven
       times the bench's time-out of 400,000 cycles.
   * - 115
     - the first-term load of ``high_bin_i_q`` taken on every term of the
       field-sum passes
     - Equivalent. The transform issues its 64 pairs of 17 terms without a
       gap, so every pair's first term reloads the accumulator before the
       pair is held, and the held copy is read only in the transform state.
       The field-sum passes use only the low bin.

Without its reset, ``taken_q`` keeps the value that it loaded at the edge on
which the internal core reset asserts. When a record leaves at that edge,
``taken_q`` is 1 after the release while the queue is empty, the queue count
wraps to 7, and ``ctl_report_valid`` rises with no record behind it. The
``resets`` run never asserts a core reset in a cycle in which a record
leaves, so it misses this. A run that holds ``ctl_report_ready`` low over two
queued records and raises it in the cycle before the internal reset asserts
would catch it, and no run does this yet. Such a check must join an existing
run (Runs).

``fail_event_q`` fails in the same way. When a fail record is queued at the
edge on which the internal core reset asserts, ``fail_event_q`` is still 1
after the release, the counters' gate opens at the first edge and ``FAILS``
reads 1 with no fail record since the reset. No run asserts a core reset in
the cycle after a fail record is queued. Both cases were worked out from the
RTL and not simulated.

Known gaps
----------

* The bench measures latencies only for records offered while
  ``ctl_report_ready`` is high, and the report latency only for searches
  that were not superseded.
* The counter of ignored alarms can only be checked within a range near the
  end of a search, because the block's search length is not fixed by the
  specification.
* A search into a held fail record is taken to last as long as the searches
  whose end the ports show. A core whose failing searches take another
  length is seen only through the records and counters that follow.
* Behind other records, the ``fe_corr_valid`` pulse is checked only to come
  before its lock record, not at the cycle in which the record joins the
  queue, which the ports do not show.
* The four-state run (below) sees 400 cycles after reset. No alarm or lock
  happens in that time, so the search, the decoder and the correction
  outputs are checked only at their reset values.

Netlist runs
------------

Icarus cannot read the RTL, so our own simulations run on netlists, with the
kit's cell models and the SRAM model in tb/models.

* ``make scan-sim`` shifts a pattern through all eight chains of a placed
  or routed netlist, at the chain lengths that stitching wrote, and
  ``make scan-sim-bad`` must fail on a copy with one link of chain 3 cut.
* ``make reset-sim`` starts every flop and SRAM unknown, drives all inputs
  from time 0, releases both resets off the clock edges and runs 400
  clk_core cycles with samples, arms and ring frames. Every output must be
  known from the second edge after its domain's release, the synchroniser
  depth. ``make reset-sim-bad`` must fail on a copy with the reset pin of
  the ``ctl_report_valid`` flop left open. ``scan_out`` is checked too,
  since it is gated with ``scan_en`` and low in functional mode. Two bits of
  ``ctl_report_data`` come from tie cells, so they are known by
  construction. The spare flops of a routed netlist stay unknown, since
  their clocks are tied low and their resets inactive, and nothing reads
  them.
* The sign-off command's gate simulation repeats all twelve bench runs on
  the synthesized and the final netlist, from random starts and from all
  ones.
