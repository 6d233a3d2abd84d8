Interface of the acquisition engine
===================================

The block ``acq`` sits between the demodulator front end (west), the
demodulator controller (east) and the chip's register ring (north). Clock,
reset and test pins enter from the south. Everything below is seen at the
ports of ``acq``. The numbers that the algorithm produces are defined in the
specification of the engine (the document "Bluegill-ACQ specification",
sections "Detection" and "Search and decoding").

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Function
   * - ``clk_core``
     - in
     - 1
     - 
     - south
     - core clock, 90 MHz (11.111 ns)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     - 
     - north
     - register ring clock, 25 MHz, asynchronous to ``clk_core``
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - north
     - ring reset, active low
   * - ``scan_clk``
     - in
     - 1
     - 
     - south
     - scan shift clock, 25 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 selects ``scan_clk`` for both clock trees and holds both resets released
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - south
     - 1 shifts the scan chains
   * - ``scan_in[7:0]``
     - in
     - 8
     - ``scan_clk``
     - south
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     - ``scan_clk``
     - south
     - scan chain outputs (low in functional mode)
   * - ``fe_sample_i[7:0]``, ``fe_sample_q[7:0]``
     - in
     - 16
     - ``clk_core``
     - west
     - received sample, two's complement, two samples per symbol
   * - ``fe_sample_valid``
     - in
     - 1
     - ``clk_core``
     - west
     - the sample is offered in this cycle
   * - ``fe_corr_freq[15:0]``
     - out
     - 16
     - ``clk_core``
     - west
     - frequency correction word for the NCO
   * - ``fe_corr_timing[11:0]``
     - out
     - 12
     - ``clk_core``
     - west
     - timing index for the resampler
   * - ``fe_corr_valid``
     - out
     - 1
     - ``clk_core``
     - west
     - one-cycle pulse with each lock
   * - ``ctl_report_data[31:0]``
     - out
     - 32
     - ``clk_core``
     - east
     - report record
   * - ``ctl_report_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - a record is offered
   * - ``ctl_report_ready``
     - in
     - 1
     - ``clk_core``
     - east
     - the controller takes the record
   * - ``ctl_arm``
     - in
     - 1
     - ``clk_core``
     - east
     - arm strobe from the beam-hop timer
   * - ``ctl_switch_window``
     - in
     - 1
     - ``clk_core``
     - east
     - beam switch strobe from the beam-hop timer
   * - ``ring_in_data[7:0]``
     - in
     - 8
     - ``ring_clk``
     - north
     - ring byte in
   * - ``ring_in_frame``
     - in
     - 1
     - ``ring_clk``
     - north
     - marks the first byte of a frame
   * - ``ring_out_data[7:0]``
     - out
     - 8
     - ``ring_clk``
     - north
     - ring byte out
   * - ``ring_out_frame``
     - out
     - 1
     - ``ring_clk``
     - north
     - marks the first byte of a frame

Every input is sampled on the rising edge of its clock, and every output
comes straight from a register clocked on the rising edge. The output
registers take their domain's internal reset, which is asserted and released
on clock edges, so outputs change only just after an edge.

Samples
-------

A sample is offered by holding ``fe_sample_valid`` high for one cycle with
``fe_sample_i`` and ``fe_sample_q``. The block has no back-pressure. The slot
length is L = 5 cycles with four correlator engines and L = 4 with five. A
sample is accepted when no sample was accepted in the L - 1 cycles before it.
A valid that comes sooner is an input error: the sample is dropped and
``SLOT_ERRORS`` counts it. Valids may come at any larger spacing, regular or
not.

Accepted samples are numbered from 0 after each core reset. The 12-bit sample
index n wraps at 4096 and is the time base of every record and of
``fe_corr_timing``.

Arming and reports
------------------

The engine always runs the correlators, the delay lines and the capture
buffer, whether armed or not. An arm only lets it raise alarms.

Every cycle in which ``ctl_arm`` is high is one arm request, and every cycle
in which ``ctl_switch_window`` is high is one switch strobe. The report queue
holds four records. Room is the number of free entries less those reserved.

* An arm request first ends the current arm, if any, and frees its unused
  reservation. If room allows, it then reserves two entries (an alarm and its
  outcome) and the engine is armed. Otherwise the engine stays unarmed and
  ``REFUSED_ARMS`` counts the request.
* A switch strobe ends the current arm and frees its unused reservation.
* A lock ends the arm under which its alarm was raised, if that arm is
  still in force, and frees its unused reservation. A lock from a search
  whose arm has already ended leaves the current arm alone.
* A fail record leaves the engine armed with the pair reserved for the next
  alarm. If no pair could be reserved by then, the engine stays armed and the
  fail record is held back in the entry that was reserved for it. The held
  record is queued as soon as a pair for the next alarm can be reserved as
  well, and when the arm ends. An alarm raised while it is held takes that
  entry for its own outcome: neither the held record nor the new alarm's
  record is queued.
* A search that is running when its arm ends completes and reports, into the
  entry that was reserved for it.

An alarm is raised for sample m when all of these hold: the engine is armed,
a pair of entries is reserved or a fail record is held back, at least 1,850 samples have been accepted
since the core reset (sample m included), no search is in progress, and the
score of m is above ``ALARM_THRESHOLD``. The alarm record is queued at once.
A search is in progress from its alarm until its outcome, the mark window and
the wait for sample m + 11 included, so a score above the threshold in the
mark window also counts in ``IGNORED_ALARMS``. The score then decides the
mark over samples m to m + 8, the search starts after sample m + 11 has been
accepted, and the outcome (a lock or a fail record) follows. While the engine
is armed and busy with a search, it reserves a pair for the next alarm as
soon as room allows, and an entry freed by a record that leaves in cycle c
serves this reservation as it serves an arm request of cycle c ("Requests
that meet"). A later sample whose score is above the threshold and above the
score of the current mark, seen after the mark window has closed while the
engine is armed, then supersedes the search, and the search stops. With a
pair reserved, a fail record with reason 3 is queued for the search and the
later sample is treated as a new alarm. Without one, the later sample's
search takes the stopped search's entry for its own outcome, and neither
record is queued. A frame's search therefore never waits for room in the
queue while its arm is in force, and the searches of an arm, their
supersedes and the outcome do not depend on when records are taken. Any other
score above the threshold during a search is ignored and counted in
``IGNORED_ALARMS``, from release 1.3 only while the engine is armed.

A search whose arm has ended, by a switch strobe or by an arm request refused
for lack of room, therefore counts nothing until a new arm is accepted.
Releases up to 1.2 count every such score, armed or not.

The alarm rule is applied to the score of sample m 12 cycles after the cycle
in which m was valid at the port. A switch strobe or an arm request that is
high at the port in cycle c acts on the alarm rule from cycle c + 1 and on
the count from cycle c + 2. When it ends the arm, the scores of samples valid
at the port up to cycle c - 11 are still counted, and none from cycle c - 10
on. An arm accepted in cycle c while the engine is not armed counts again
from the sample valid in cycle c - 10. Note that the sample valid in cycle
c - 11 meets the new arm in the alarm rule and the old one in the count.

For the alarm rule and the count, a search ends, and a lock ends its arm, two
cycles before the outcome record joins the queue (for a lock, the cycle of
``fe_corr_valid``).

The report stream uses valid and ready. A record is transferred on a rising
edge at which both ``ctl_report_valid`` and ``ctl_report_ready`` are high.
While ``ctl_report_valid`` is high and ``ctl_report_ready`` is low, the
record holds. Records leave in the order in which they were queued, and none
is ever dropped.

Latencies, measured with an empty queue:

* The alarm record is offered (the rise of ``ctl_report_valid``) at most 20
  cycles after the cycle in which sample m was valid at the port.
* The outcome record is offered at most 3,000 cycles after the alarm record,
  at 18 Msps and with no superseding alarm. The length of a search is
  otherwise free.

Records
-------

Every record is one 32-bit word. Bits [31:28] give its type: 1 alarm, 2
lock, 3 fail.

.. list-table::
   :header-rows: 1

   * - Record
     - Bits
     - Field
   * - alarm
     - [27:16]
     - sample index m of the alarm
   * - alarm
     - [15:0]
     - score of m
   * - lock, fail
     - [27:25]
     - signalling field f
   * - lock, fail
     - [24:18]
     - transform bin k
   * - lock, fail
     - [17:16]
     - timing hypothesis h + 1 (0, 1 or 2)
   * - lock, fail
     - [15:4]
     - timing index (M - 1 + h) mod 4096, where M is the mark
   * - lock, fail
     - [3:2]
     - reason: 0 for a lock, else as below
   * - lock, fail
     - [1:0]
     - 0

A fail record has reason 1 when the transform peak is not above
``DFT_THRESHOLD``, 2 when the transform passed and the field sum is not
above ``WHT_THRESHOLD``, and 3 when a later alarm superseded the search. A
superseded fail record has zeros in [27:4].

Correction output
-----------------

With each lock, ``fe_corr_freq`` and ``fe_corr_timing`` are loaded and
``fe_corr_valid`` is high for exactly one cycle. The values hold until the
next lock. After a core reset, ``fe_corr_freq`` and ``fe_corr_timing`` are 0
until the first lock.

``fe_corr_valid`` is high in the cycle in which the lock record joins the
report queue. When no other record is queued, this is also the first cycle in
which the lock record is offered, so the pulse and the rise of
``ctl_report_valid`` with the lock record fall in the same cycle. When earlier
records are still queued, the pulse comes first and the lock record is
offered once they have been taken. ``ctl_report_valid`` stays high in
between.

* ``fe_corr_timing`` is the timing index of the lock record, which is the
  sample index of the last sample of the synchronization field.
* ``fe_corr_freq`` is the correction phase step per sample, in units of
  2^-16 cycle, as a two's complement number: floor(-k_s x 585 / 128), where
  k_s is the bin k read as a signed 7-bit number (k - 128 when k >= 64).
  585/128 approximates 65,536/14,336, the step of one bin.

Register ring
-------------

The ring carries frames of seven bytes, one byte per ``ring_clk`` cycle, with
``ring_in_frame`` high on the first byte. The block passes every byte on to
``ring_out_data`` exactly one cycle later, with ``ring_out_frame`` delayed
alike. It changes only frames addressed to its node number, which is 1.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - [7:6] operation (1 read, 2 write, 0 and 3 pass unchanged), [5:0] node
   * - 1
     - register address
   * - 2 to 5
     - data, least significant byte first
   * - 6
     - status: [0] served, [1] not ready; the block ORs its bits into the byte

A read addressed to the block replaces bytes 2 to 5 with the register's value
and sets the served bit. A write takes bytes 2 to 5 into the register and
sets the served bit. When the block is not ready it sets the not-ready bit
instead, leaves bytes 2 to 5 unchanged, and changes no register. Bytes that
arrive while the ring domain is in reset are lost, and ``ring_out_frame`` and
``ring_out_data`` are low then. A frame that starts fewer than seven cycles
after the previous frame started is an input error, and its outcome is
undefined.

The block is not ready while the core is in reset, and after a ring reset
until its copy of the configuration has been reloaded from the core, which
takes at most 16 ``ring_clk`` cycles once both domains are out of reset.
The ring sees each edge of an internal core reset that lasts at least one
``ring_clk`` cycle within three ``ring_clk`` cycles. An access whose byte 1
arrives later is answered by the new state, and one whose byte 1 arrives
sooner by either. A shorter internal core reset may go unseen by the ring,
which then serves accesses throughout, with reads that return a snapshot at
most 16 ``ring_clk`` cycles old.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ID``
     - read
     - 0x41435131
     - [31:0] block identifier
   * - 0x01
     - ``ALARM_THRESHOLD``
     - read, write
     - 0x1FFFF
     - [16:0] alarm when the score is above this value
   * - 0x02
     - ``DFT_THRESHOLD``
     - read, write
     - 0
     - [31:0] lock needs the transform peak above this value
   * - 0x03
     - ``WHT_THRESHOLD``
     - read, write
     - 0
     - [23:0] lock needs the field sum above this value
   * - 0x08
     - ``STATUS``
     - read
     - 0
     - [0] armed, [1] search in progress (from the alarm), [2] 1,850 samples
       captured, [3] core reload pending (from a core reset until the core
       has loaded the ring's copy, and left at 0 by a ring reset alone),
       [6:4] records in the queue
   * - 0x09
     - ``REFUSED_ARMS``
     - read
     - 0
     - [15:0] arm requests refused for lack of room
   * - 0x0A
     - ``IGNORED_ALARMS``
     - read
     - 0
     - [15:0] scores above the threshold ignored during a search while
       armed (every such score, armed or not, up to release 1.2)
   * - 0x0B
     - ``LOCKS``
     - read
     - 0
     - [15:0] lock records
   * - 0x0C
     - ``FAILS``
     - read
     - 0
     - [15:0] fail records queued
   * - 0x0D
     - ``SLOT_ERRORS``
     - read
     - 0
     - [15:0] valids dropped for coming sooner than the slot length
   * - 0x0E
     - ``LAST_OUTCOME``
     - read
     - 0
     - [31:0] the outcome of the last search that ended, as a lock or fail
       record, whether queued or not

Unused bits read as 0. Other addresses read as 0 and ignore writes, and are
served. Writes to the read-only registers are served and change nothing. The
counters stop at 0xFFFF. All registers but ``ID`` are core registers: their
reset is the core reset. Reads of the read-only registers return a snapshot
of the core that is at most 16 ``ring_clk`` cycles old. A configuration
register reads back the value last written from the ring, which reaches the
core within 16 ``ring_clk`` cycles of byte 6 of the write's frame.

Resets
------

Each domain has its own reset and its own synchronizer. The internal reset of
a domain is asserted on the second rising edge of its clock after its reset
pin falls, and released on the second rising edge after the pin rises. While
``test_mode`` is 1 both internal resets are held released.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - core reset alone
     - The report queue, the counters, the arm, any search and the sample
       index clear, and the configuration returns to its reset values.
       ``ctl_report_valid`` and ``fe_corr_valid`` are low. The ring keeps
       running and marks every access to the block not ready. After the
       release the core asks the ring for its copy of the configuration and
       loads it, within 16 ``ring_clk`` cycles. ``STATUS`` [3] is high until
       then.
   * - ring reset alone
     - The ring side loses its copy of the configuration and its frame in
       flight. The core keeps running with its configuration and ignores the
       ring's handshakes until the ring is out of reset. After the release the
       ring reloads its copy from the core before it serves an access.
   * - both
     - Both clear. The configuration is at its reset values until written.
       Resets of the two domains whose internal resets overlap act as both.
       A reset of one domain that starts after the other's release, before
       the reload that follows it is complete, leaves the configuration at
       its reset values or at the reloaded copy, the same on both sides.

The first cycle after the internal release of the core accepts a sample and
an arm. The first cycle after the internal release of the ring accepts a
frame, which is passed on, and answered as not ready until the reload is
complete.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ring write during the core's reload
     - Both carry the whole ring copy, and they reach the core in the order
       sent, so the core ends with the copy that includes the write.
   * - ring reset just after a ring write
     - The write may be kept or lost, and the ring's reloaded copy and the
       core's configuration agree in either case.
   * - arm during a search
     - The search completes into its own reserved entry. The new arm reserves
       its own pair or is refused.
   * - alarm during a search
     - Superseded when its score is higher than the mark's and the engine is
       armed, otherwise ignored and counted. Without a reserved pair, the
       supersede queues no record.
   * - search fails with no room for the next pair
     - The fail record is held back and the engine stays armed ("Arming and
       reports").
   * - arm with a full report queue
     - Refused and counted.
   * - arm request in the cycle in which a record leaves
     - The leaving entry counts as free, for the arm and for a pair reserved
       during a search.
   * - switch strobe during a search
     - The arm ends, and the search completes into its own reserved entry.
       No later score can supersede it until a new arm is accepted. From
       release 1.3, ``IGNORED_ALARMS`` stops counting until a new arm is
       accepted, with the timing given in "Arming and reports". Up to release
       1.2 it counts every ignored score.
   * - arm refused during a search (report queue held full)
     - ``REFUSED_ARMS`` counts the request and the arm ends. The search and
       ``IGNORED_ALARMS`` then behave as after a switch strobe.
   * - arm and switch strobe in the same cycle
     - The switch strobe acts first, then the arm.
   * - valids closer than a slot
     - The later sample is dropped and counted.
   * - read and write of one SRAM word
     - Never in the same cycle. A delay-line word is read at least one cycle
       before it is written in the same slot.
