Cell-fabric element specification
=================================

The element is a bufferless TDM switch. Eight links come in and eight go out.
In every 1.28 µs slot each input link delivers one 128-byte cell and each
output sends one cell. The active calendar page names, for every output and
each of the 4,096 slots of a wrap, the input whose cell the output carries.
Nothing is queued. The data path stores a cell only in the FEC delay line and
in the deskew buffer that lines all inputs up on the same slot.

All line rates are locked to the shelf's 100 MHz fabric reference, so the
links are mesochronous. A cell fills its slot exactly and there are no
rate-matching symbols. Phase between links is arbitrary and wanders slowly.

Line format
-----------

Each link direction has two LVDS pairs at 500 Mb/s. Each pair carries one
8b/10b lane with its own running disparity and word alignment. Symbol k of a
cell travels on lane k mod 2, so a lane carries 64 symbols per cell at
50 Msymbol/s and the two lanes together carry one symbol every 10 ns.

The code is the usual 8b/10b code. A code group is written as a 10-bit value
whose bit 0 is code bit ``a`` and whose bit 9 is code bit ``j``; bit 0 is sent
first. The running disparity of every lane starts negative after reset. A
received code group is a code violation when it is not in the code table, and
a disparity error when it is in the table but not valid for the current running
disparity. Both count as violations below. After a disparity error the running
disparity is taken from the received code group. A code violation decodes to
the byte 0x00, and the running disparity then follows the sign of the group's
imbalance, or stays as it was when the group is balanced. Inside the codeword
a K character is passed to the decoder as its byte value, so it is simply a
byte error.

In the I/O gearing, IDDRX2F output Q0 and ODDRX2F input D0 hold the earliest
bit on the wire.

.. list-table:: Cell symbols
   :header-rows: 1

   * - Symbols
     - Content
   * - 0, 1
     - K28.5, one on each lane, marking the cell start and aligning the lanes
   * - 2 to 7
     - header, six bytes
   * - 8 to 111
     - payload, 104 bytes
   * - 112 to 127
     - Reed-Solomon parity, 16 bytes

Inside the element a cell moves as 64 two-byte words. Word w holds symbol 2w
(lane 0) in bits 7:0 and symbol 2w+1 (lane 1) in bits 15:8. Word 0 holds the
commas. Codeword word j (0 to 62) is cell word j+1.

Header
------

.. list-table:: Header bytes (symbols 2 to 7)
   :header-rows: 1

   * - Byte
     - Bits 7:4
     - Bits 3:0
   * - 0
     - epoch[7:4]
     - epoch[3:0]
   * - 1
     - slot[11:8]
     - slot[7:4]
   * - 2
     - slot[3:0]
     - type
   * - 3
     - source[11:8]
     - source[7:4]
   * - 4
     - source[3:0]
     - reserved, sent as 0 and ignored
   * - 5
     - CRC-8
     -

The header check is a CRC-8 over bytes 0 to 4 with polynomial
x^8+x^2+x+1 (0x07), initial value 0, no reflection and a final XOR of 0x55.
Byte 0 is shifted in first, most significant bit first. The check is computed
before the RS encoder and tested after correction, so that a miscorrected
header beyond the code's bound is still caught before it can route a cell.
The final XOR keeps an all-zero header from passing.

.. list-table:: Cell types
   :header-rows: 1

   * - Type
     - Name
     - Use
   * - 1
     - data
     - forwarded by the calendar
   * - 2
     - idle
     - sent when an output has nothing to forward, with the current epoch and slot
   * - 3
     - unsynchronized idle
     - sent while the sender's slot timer is not acquired, with slot field 0
   * - others
     - reserved
     - treated as a failed header

A receiver uses an unsynchronized idle cell for framing and for the FEC and
header checks only. It never acquires the slot timer, votes in a commit or
makes a link live. Its slot field names no slot and is ignored on receipt, so
the cell is never stored in the deskew buffer. A live link that delivers one
has no cell for that slot. Its input reports a missing cell (input event 6),
and an output whose calendar entry names the link sends an idle cell. The
link's unsynchronized flag then turns that output's code from a missing cell
into an idle cell, so the pair counters count nothing.

An idle cell is a complete encoded cell. Its payload is zero and its source is
zero. Its epoch is the active page's epoch and its slot is the egress slot.

Forward error correction
------------------------

Symbols 2 to 127 form one RS(126,110) codeword over GF(2^8), shortened from
RS(255,239). The field polynomial is x^8+x^4+x^3+x^2+1 (0x11D) and α = 0x02.
The generator polynomial has the roots α^0 to α^15. Symbol 2 is the
coefficient of x^125 and symbol 127 the coefficient of x^0. The parity bytes
are the remainder of m(x)·x^16 divided by g(x), highest coefficient first.
The syndromes are S_i = c(α^i) for i = 0 to 15.

The decoder corrects any pattern of up to 8 byte errors in symbols 2 to 127.
Because symbols alternate between lanes, a burst of up to 8 symbols on one
lane, or up to 4 on each lane, is always corrected. A cell with more than 8
errors is either flagged uncorrectable, or miscorrected and then almost always
caught by the header check. A decoded error locator whose degree does not
match the number of roots found among the 126 codeword positions marks the
cell uncorrectable.

Receiver
--------

Eye training
~~~~~~~~~~~~

Each input pair passes through a DELAYF into an IDDRX2F. While a link is not
live, its receiver trains each pair by sweeping the DELAYF from tap 0 to 127
in steps of ``TAP_STEP``. At every tap it aligns to commas and counts
violations over a fixed number of lane symbols. A tap is clean when the whole
count passes with no violation. The pair is then placed in the middle of the
widest run of clean taps, the lowest of equal width. A pair that finds no
clean tap repeats the sweep. The two pairs of a link sweep together, and a
pair that is placed holds its tap while the other sweeps again.

Line errors can make a tap dirty but never clean. A dirty tap may therefore
be an eye edge or an error on the line at the time it was measured, and a
sweep during which errors end, begin or pause can show a run that is cut
short. Before a pair is placed, its sweep is confirmed:

#. The middle of the widest run is measured again. If it is dirty, the line
   is not clean now and the pair sweeps again from tap 0.
#. Every dirty tap beside a clean run is probed, that is measured again,
   lowest first. A tap that is now clean joins the runs, which brings the
   dirty tap beyond it to be probed in turn. A tap that is dirty again is
   taken as an edge.
#. In every row of dirty taps, one tap in w is probed as well, where w is
   the width in measured taps of the widest run so far. A run at least as
   wide as the widest that errors hid from the sweep is found in this way,
   and the probes beside its clean taps then measure it out.
#. When no tap is left to probe, the pair is placed in the middle of the
   widest run of all its clean measurements.

The check and each probe stop at the first violation. A pair that hears no
toggling at the check or a probe sweeps again. A clean line needs the check
and one probe for each dirty tap beside a run, one to three of them, and a
few more where a row of dirty taps is longer than its eye. Phase wander
between the sweep and a probe can also open an edge tap, and such a probe
takes a full count. A sweep that saw only a narrow run probes many of its
dirty taps. Every probe settles one tap for good, so the confirmation ends
after at most one probe per measured tap. A clean line is swept again only
if the middle of its widest run fails the check, which takes an eye about
one tap step wide. Errors that hit the same tap during the sweep and again
at its probe, with the line clean at the check between them, are not
caught. Word 4 of each lane reports the run that placed it (Eye scan and
trained eye).

A tap at which the pair's bits never change (a static input) tells nothing
about the eye, so a sweep in which the pair had such a tap does not place
it. When the input comes back in the middle of a sweep, the sweep starts
again from tap 0 at the end of the first tap measurement that sees the input
change. The counts are kept in clk_sym beside the decoder,
and only the tap commands cross to clk_link, through a toggle handshake. The
training assumes that the input edges carry enough jitter to make the
failing taps around each edge wider than one tap step. With ideal edges a
single failing tap can fall between two measured taps and the sweep then
looks clean everywhere.

Word and lane alignment
~~~~~~~~~~~~~~~~~~~~~~~

Each lane finds the K28.5 comma in its bit stream and fixes its word boundary
on it. The two lanes of a link are then aligned on the commas that start a
cell. The receiver absorbs up to 4 lane symbols (80 ns) of skew between the
two lanes of a link. A link is framed after four consecutive cells whose
commas both arrive at the expected position.

Once framed, word alignment, lane alignment and cell framing are locked and
run on by themselves. A missing comma or a violation only marks the cell.
Realignment happens only while the link is not framed.

Loss of link
~~~~~~~~~~~~

A framed lane declares its link lost when either rule below fires. Nothing
else drops a framed link.

* More than 34 violations within any 64 consecutive lane symbols. A static
  or dead input gives a violation on every symbol and trips this rule 35 lane
  symbols (0.7 µs) after the first bad symbol is decoded. With about 0.2 µs
  of receive latency, loss is declared 0.9 µs after the input stops at the
  pads.
* Two consecutive cells, each with a missing comma on either lane, that were
  also uncorrectable. A slip of a whole symbol gives valid code groups but no
  commas and no decodable cells, and this rule catches it.

The bounds come from the worst in-bound pattern. A 64-symbol window of one
lane covers the tail of one codeword, one comma and the head of the next
codeword. Each codeword may hold 8 byte errors and the comma may be hit, so
17 symbols can be wrong, and each wrong symbol can also leave a disparity
error on a later clean symbol. That gives at most 34 violations, one short of
the threshold. Requiring the cells to be uncorrectable keeps comma hits, which
lie outside the codeword, from counting.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Contents
   * - clk_edge
     - 250 MHz
     - CLKOP of each side's PLL, through that side's ECLKSYNCB
     - IDDRX2F and ODDRX2F edge clock
   * - clk_link
     - 125 MHz
     - CLKDIVF (divide by 2) of each side's clk_edge
     - IOLOGIC system clock, gearbox 125 MHz side, DELAYF control
   * - clk_sym
     - 100 MHz
     - right PLL CLKOS
     - alignment, 8b/10b, deskew read, slot timer, calendar read, crossbar, transmitters
   * - clk_dec
     - 50 MHz
     - right PLL CLKOS2
     - FEC decoders, deskew write, statistics update
   * - clk_mgmt
     - 25 MHz
     - own oscillator
     - register port, alarms, reference monitor, reset control, calendar host port, counter host port

.. list-table:: PLL settings
   :header-rows: 1

   * - Setting
     - Right PLL
     - Left PLL
   * - Input
     - reference pair at the right-corner PLL input
     - right PLL CLKOS3 (100 MHz) over the primary clock network
   * - CLKI_DIV, CLKFB_DIV, feedback
     - 2, 5, CLKOP
     - 2, 5, CLKOP
   * - VCO
     - 500 MHz
     - 500 MHz
   * - CLKOP_DIV
     - 2 (250 MHz)
     - 2 (250 MHz)
   * - CLKOS_DIV
     - 5 (100 MHz, clk_sym)
     - unused
   * - CLKOS2_DIV
     - 10 (50 MHz, clk_dec)
     - unused
   * - CLKOS3_DIV
     - 5 (100 MHz, left PLL input)
     - unused

The right side's clk_edge and clk_link, clk_sym and clk_dec share one VCO and
are phase-related. The left side's clk_edge and clk_link are frequency-locked
to clk_sym with a fixed but unknown phase.

The divider phases of the right PLL are set so that every clk_dec rising edge
coincides with a clk_sym rising edge. Inside clk_sym a phase flag
``dec_phase`` marks the cycles that begin on such a common edge. It is
recovered from a clk_dec toggle flop that clk_sym samples on its falling
edge, which leaves 5 ns of margin on either side of the sample. A clk_sym
register that loads only in cycles with ``dec_phase`` set changes on the
clk_sym edges between clk_dec edges, and clk_dec captures it with 10 ns of
setup and 10 ns of hold.

Slot timing and latency
-----------------------

The slot timer runs on clk_sym with 128 cycles per slot and 4,096 slots per
wrap. It counts the slot that the deskew buffers are being read for.

Acquisition
~~~~~~~~~~~

The timer is acquired from the first framed link that completes a cell of
type data or idle with a good header. If the receive-side decoder completes
that link's cell s at clk_sym cycle t, the timer reads slot s starting at
cycle t + D, where D is the read delay. Afterwards the timer free-runs and a
link event never moves it.

For every link we keep its arrival offset, the difference between the time
its cell completes and the time the timer expects the acquiring link's cell to
complete. Offsets are measured whenever a link completes a good cell while the
timer is acquired, and each replaces the link's stored offset. They are
cleared by the board reset, by a late offset and by a drop on an outside
count (below), never by a fabric reset. When the timer is acquired again after a fabric reset, it takes the
acquiring link's stored offset into account, so the output phase is the same
whichever link trains first.

The timer drops its acquisition, and acquires again from the next good cell,
when a whole wrap passes with no live link. A live link leaves live after a
whole wrap of slots with no tag of its own (Live links), so links whose
cells no longer land in the tag window cannot hold the timer. This recovers
a timer that was taken from an upstream stage whose own slot numbers later
jumped, also while every link is live.

When the jump leaves every link's cells outside the tag window, the links
leave live one wrap after their last present tag and the timer drops one
wrap after that. The next good cell takes the timer within a slot, and the
links join at the first slot 0 read under it. Forwarding therefore resumes
two to three wraps after the first slot that the renumbered cells miss,
and never more than three wraps and two slots (15.73 ms) after it. A jump
that makes the cells late by more than O_max and less than 512 cycles drops
the timer at once on a late offset (below).

Because links arrive up to 1.5 slots apart, a jump can also leave the cells
of some links inside the tag window and those of the others just outside it,
either 8 to 10 slots ahead of the read or too late for their own read by at
most two slots. The links inside keep the timer, so no wrap passes without a
live link. A link whose good cells land just outside the window for a whole
wrap while another link is live therefore drops the timer as a late offset
does, and every stored offset is invalidated with it (the outside count,
Live links). Offsets measured after the jump are wrong by the jump, which is
why none is kept. The next good cell acquires the timer with no offset, and
every link within 1.5 slots of it then lands inside the window. A link that
left live on its missing-slot count does so one wrap after its last present
tag, the timer drops one wrap after that, and every link joins at the first
slot 0 under the new timer. Forwarding of every link therefore resumes
within three wraps and two slots of the first slot that the renumbered cells
miss, as when every link lands outside. The output phase afterwards is 6
slots after the new acquiring link's own cells.

A stored offset is right only while the links keep their delays. If a link's
delay changes during an outage and that link trains first, its old offset
places the timer wrong by the change, and a link that arrives later than the
others may then complete its cells after they are read. Its cells would never
be forwarded and it would never join. We therefore bound the offset.

A cell is read only if its event comes by cycle 127 of the slot before its
own, because the tag stage reads the tag in cycle 0. The event follows the
completed cell by 7 cycles, so the latest offset at which a link's cells are
still read is

   O_max = D − 7 − 1 = 237 cycles (D = 245), or 1.85 slots.

A link within 1.5 slots (192 cycles) of the acquiring link always lies inside
it, and an early link up to 3 slots ahead still lies inside the 8-slot tag
window, so only late links need the rule:

* A counted event of a framed link that, while the timer is acquired,
  measures an offset from O_max + 1 to 511 cycles drops the timer as on a
  wrap with no live link and invalidates every stored offset. Offsets of 512
  cycles and more are not measured and drop nothing.
* The next counted event of any link acquires the timer with no offset,
  exactly as after a board reset.
* Every framed link joins at the first wrap check after that acquisition.

Recovery takes the late link's first counted event after the wrong
acquisition, which comes within one slot of its first cell, then the next
counted event of any link, at most one slot later, and then the first slot 0
from the acquiring cell's slot on. The output phase afterwards is 6 slots after
the new acquiring link's own cells, and it may differ from the phase before by
as much as that link's own delay change. Cycle timing is given in
Acquisition, drop and output timing.

Links that stay more than O_max apart break the 1.5-slot rule. The later link
then drops every acquisition taken from a link ahead of it, and forwarding
resumes only once the late link takes the timer itself or the delays come
back within the rule. In the same way, a framed link whose good cells keep
landing just outside the window, such as a link more than 1.5 slots ahead of
the others or one fed by an upstream stage of other slot numbers that happen
to fall there, drops every acquisition under which another link is live
for a whole wrap.

Latency
~~~~~~~

Every cell leaves exactly L = 6 slots after the slot in its header, on every
input-output pair, and the egress header carries slot s + 6 (mod 4,096).

The read delay D is chosen so that, for the acquiring link, the time from the
first bit of cell s at the input pins to the first bit of cell s + 6 at the
output pins is exactly 6 slots (768 clk_sym cycles). With skewed lanes this
is the first bit of the comma on the later lane. With the receive latency
R (pins to the decoder's input), the decoder latency F (decoder input to cell
complete) and the transmit latency T (start of the read to the output pins):

   D = 768 − R − F − T

D must be at least 192 + 32 cycles, because a link that arrives 1.5 slots
later than the acquiring link completes its cell 192 cycles later and the
read of each cell must start after its last word is in the buffer.

We measured R + F + T = 523 cycles in the top-level testbench, counting F
up to the clk_sym cycle in which the core sees the cell's event, as the
core counts D, and chose D = 245 cycles. The decoder alone contributes 224
cycles of latency and 124 of read-out, and the core accepts D from 224 to
511. In scenario ``latency``, whose acquiring link trains its receivers to
taps 72 and 80, the outputs leave 7,678.9 ns (outputs 0 to 3) and
7,680.9 ns (outputs 4 to 7) after that link's input. Every input-output
pair has the same latency of 6 whole slots. The sub-slot phase depends on
the trained taps and on the clk_dec cycle in which the cell event is taken.
The timer parity rule (Acquisition, drop and output timing) leaves it
unchanged whenever clk_dec leaves its reset at most 3 clk_sym cycles after
clk_sym does, as in every reset sequence of the reset controller. When
clk_dec is released later, for example after the host held it in reset
beyond clk_sym, every acquisition up to the next clk_sym reset puts the
outputs 10 ns earlier.
In the release run of commit 010fb75 it lay between −10.5 and +1.1 ns over
the CI set of the top-level testbench. In its release scenarios, which also
restart the domains, it lay between −5.2 and +20.8 ns (−22.2 to +21.1 ns in
the release run of release 1.1, whose scenarios had no pair read-out). A
DELAYF simulation model that lost edges above about tap 56 trained the
receivers to low taps, so the cell event reached the core one clk_dec cycle
(2 clk_sym cycles) earlier and R + F + T came out at 521.

A restart places the timer from the acquiring link's cell event and stored
offset, so the outputs move by the change in that link's own latency since
its offset was measured, and by the change in the transmitter's. One
restart can move them by up to 40 ns:

* 30 ns from the cell event. The receive ring restarts with a new read
  distance and group phase, which delays the finished symbol by 0 to 2
  clk_sym cycles, and the event is taken on the clk_dec grid, which a relock
  of the right PLL can move by one clk_sym cycle.
* 8 ns from the transmit gearbox start, one clk_link cycle.
* 2 ns from the tap that training chooses again.

The steps of restarts taken by different links can add up.

A link 1.5 slots ahead of the acquiring link holds its cell for
D + 192 = 437 cycles, so at most 5 of the 16 ring entries are in use.

Deskew buffer
~~~~~~~~~~~~~

Each link has a 16-entry ring of cells in one DP16KD, written at 18 bits on
clk_dec and read at 9 bits on clk_sym. Only the 110 data bytes are stored. A
cell is written only when it was corrected, its header check passed and it
is of type data or idle. Stored cells take the ring entries in arrival
order, whatever their header slots. Beside the ring, each link has 16 tags
in logic, one per header slot mod 16, and a tag holds valid, header slot,
epoch, type, source and the ring entry of its cell. A tag is used only if it
is valid and its header slot equals the slot being read, and the read then
takes the ring entry that the tag names. A tag is invalidated when it is
read, and all tags of a link are invalidated when the link is lost or its
decoder domain is reset.

A link that completes its cell 1.5 slots before the acquiring link holds it
for D + 192 cycles before the read, and one 1.5 slots after holds it for
D − 192. With D under 4 slots, at most 6 of the 16 entries are in use.

An entry is written again only by the 16th stored cell after the one that
took it. Stored cells are whole cells, at least 128 clk_sym cycles apart, so
that write starts at least 2,048 cycles after the first word of the entry's
own cell. That word is written about 125 cycles before the cell event. A tag
is written only for a slot at most 8 past the slot being read, or for the
acquiring cell, so the last byte of a tagged cell is read at most 1,144
cycles after its event. The words of a tagged cell therefore stay unchanged
until its read has ended, and a cell renumbered upstream can lose its own
slot but never changes the payload of another.

Calendar
--------

The calendar has two pages of 4,096 slots by 8 outputs. Each entry is an
18-bit word: 16 bits of entry and two parity bits written by hardware.

.. list-table:: Calendar entry
   :header-rows: 1

   * - Bits
     - Field
   * - 15
     - enable
   * - 14:12
     - input port
   * - 11:0
     - source that the cell must carry
   * - 16
     - even parity of bits 7:0, stored
   * - 17
     - even parity of bits 15:8, stored

Each page is 8 DP16KD wide (one per output, 1024 x 18) and 4 deep, so the
two pages take 64. Port A of every calendar RAM runs on clk_mgmt for host
writes and reads. Port B runs on clk_sym and reads the active page once per
slot. An entry with a parity error sends idle on that output for that slot
and raises an alarm. At configuration both pages are zero, every entry is
disabled and both page epochs are 0.

Epoch flip
----------

Page state
~~~~~~~~~~

Three things describe the pages:

* ``active_page``, one flop in clk_sym. Only a commit changes it.
* ``requested_page``, one flop in clk_mgmt. Only an arm changes it.
* ``page_epoch[0]`` and ``page_epoch[1]``, in clk_mgmt. The epoch of the
  shadow page is written when a flip is armed.

A flip is armed exactly while ``requested_page`` differs from
``active_page``. Each domain computes this from its own copy of the other
bit, taken through a two-flop synchronizer. The shadow page is the page other
than ``active_page``. All of this state is cleared only by the board reset,
never by a fabric reset. This includes the synchronizer flops that carry
``requested_page`` into clk_sym, because clearing them in a fabric reset
would show the fabric a flip that was never armed, or hide one that was.

A commit therefore changes one flop. A fabric reset that arrives on the same
edge as a commit leaves the page either flipped or not, and in both cases the
armed state and the epochs agree with it. The management domain sees a single
synchronized bit change, so it can never see the flip disarmed while the old
shadow page is still addressed.

Host sequence
~~~~~~~~~~~~~

The host writes the shadow page through the shadow window and then arms a
flip with the new epoch. The arm writes the shadow page's epoch and sets
``requested_page`` to the shadow page. Shadow writes and arms are refused,
with the error flag, while a flip is armed or clk_sym is in reset. A flip
cannot be cancelled. It stays armed until it commits.

For a restoration the host first copies the active page into the shadow
page and then writes only the changed entries, in bursts (interface
description, Calendar edits). The copy runs in clk_mgmt on port A of both
pages, one slot of eight entries a cycle, and moves the stored words with
their parity. It is refused while a flip is armed and an arm is refused
while it runs, so the page select never moves under it. After a board reset
both pages count as unknown, because page 0 may have been left half copied
or half written, and a copy is refused until the first commit.

The clk_sym copy of ``requested_page`` is echoed back into clk_mgmt, and the
flip register shows when the fabric has seen the arm. The host must wait for
that bit before it tells the ingress cards to stamp the new epoch. Otherwise
a slot 0 whose cells all carry the new epoch can pass before the arm reaches
clk_sym, and that wrap's cells are discarded.

Commit rule
~~~~~~~~~~~

At every slot 0 the commit logic looks at the slot-0 tags of all live links.
A live link abstains when its slot-0 cell is missing, failed a check or is not
of type data or idle. The flip commits when at least one live link's slot-0
cell carries the armed epoch and no live link's slot-0 cell carries another
epoch. The commit makes the shadow page active for slot 0 itself. The old
page becomes the shadow and keeps its contents. Cells in the same wrap are
forwarded under the new page only if they carry the new epoch.

Commit and calendar-read pipeline
---------------------------------

The fabric core runs one pipeline per slot on clk_sym. Every stage sits at a
fixed cycle of the slot timer, so nothing stalls and nothing is bypassed. The
timer position is a slot s (SLOT_BITS bits) and a cycle c (0 to 127), and
"cycle c" below always means cycle c of the slot being read. A value
"written in c" is loaded on the edge that ends cycle c and is seen from
c + 1 on.

Cell events
~~~~~~~~~~~

The write side of each ring takes the decoder's words in clk_dec. If the
decoder delivers codeword word 62 of a cell in the clk_dec cycle that starts
on clk_sym edge t, the core sees the cell event in clk_sym cycle t + 7. The
write side registers the decoder outputs and flips a toggle on edge t + 4.
clk_sym samples the toggle only at the end of a cycle with ``dec_phase``
set, which is 10 ns after the toggle moved, then one synchronizer flop and
the event register follow. The event fields (header slot h, epoch, data or
idle, source, ring entry) were loaded with the toggle and hold for a whole
cell, so the positions derived from them are registered ahead of the event.

Only cells with ``dec_hdr_ok`` and of type data or idle are written to the
ring and raise an event. Words 0 to 54 go to the ring entry that the
link's ring pointer names at word 0, and the pointer then advances by one.
The clk_dec reset clears the pointer. Unsynchronized idle cells never touch
the ring or the pointer.

An event in cycle e counts when the link's lost register is low in e and the
core is tracking, which needs clk_sym out of reset for 7 edges and clk_dec
out of reset for 4 clk_sym edges. A counted event then does the following.

* Acquired timer: tag h mod 16 is written and marked valid in e
  when h lies within the wrap and (h - s - 1) mod 2^SLOT_BITS < 8. The
  window is computed a cycle ahead from a copy of the timer, so it is not
  used in the two cycles after an acquisition, and no tag is written then.
  The arrival offset of the link is measured from the position in e and
  stored in e + 1, unless e is the cycle of a drop. An offset past O_max
  drops the timer (Acquisition, drop and output timing).
* Timer not acquired: the lowest-numbered link with a counted event requests
  it. The request is registered and acts in e + 1. The position of cycle
  e + 2 becomes 128 h - (D - 7) + o + 2, where o is the link's stored offset
  (0 while it has none). In e + 1 every tag is cleared and the acquiring
  cell's tag is set, unless its link is lost in e + 1, and live links are
  cleared. Events of other links in e and e + 1 are not taken.

Because h is at least one slot ahead of s, an event never writes the tag
that the tag stage reads or clears in the same slot.

Unsynchronized flag
~~~~~~~~~~~~~~~~~~~

Every link has a flag ``unsync``. A cell whose header check passed sets it
when its type is unsynchronized idle and clears it when its type is data or
idle. An uncorrectable cell, a cell with a failed header check or a reserved
type, and a cell dropped incomplete leave the flag as it was. The write side
updates it on the edge on which a stored cell flips the toggle, and clk_sym
samples it beside the toggle, so in the core the flag changes in cycle
t + 7 (t as in Cell events), the cycle in which a stored cell would raise
its event. This holds whether the link is live or not. The clk_dec reset and
the clk_sym reset clear the flag.

The flag follows the link's latest completed cell, not the slot being read.
With D = 245, the flag seen in cycle 8 of slot s belongs to cell s of a link
1.5 slots later than the acquiring link, to cell s + 1 of the acquiring link
and to cell s + 3 of a link 1.5 slots earlier.

Stages
~~~~~~

.. list-table:: Pipeline of slot s
   :header-rows: 1

   * - Stage
     - Cycle
     - Reads
     - Writes
   * - Tag
     - 0
     - tag s mod 16 of every link
     - present (valid and header slot equal to s), epoch, type, source and
       ring entry of every link, and clears the valid bit of tag s mod 16 of
       every link
   * - Classify
     - 1
     - present, lost register, requested-page synchronizer, active_page,
       shadow page epoch
     - joins into live (slot 0 only), the sampled armed state, the vote of
       every link (slot-0 epoch equal to the shadow epoch)
   * - Commit
     - 2
     - sampled armed state, live, present, votes
     - active_page (slot 0 only)
   * - Calendar request
     - 3
     - active_page, s
     - read enables of the active page's block, active epoch, epoch match of
       every link
   * - Calendar read
     - 4
     - read enables, slot s (the address holds for the whole slot)
     - the enabled RAMs read slot s
   * - Calendar output register
     - 5
     - RAM array
     - RAM output registers
   * - Calendar block select
     - 6
     - RAM outputs
     - one word per page and output
   * - Calendar page select
     - 7
     - block words
     - the 144-bit entry of slot s
   * - Gather
     - 8
     - entry, present, type, epoch match, source and unsynchronized flag of
       every link
     - per output: parity, enable, port, entry source, and present, data,
       epoch match, source and unsynchronized flag of the named link
   * - Match
     - 9
     - gathered values, live
     - per output: live of the named link and source match; per input: live,
       and named by a good enabled entry
   * - Decide
     - 10
     - gathered and matched values
     - forwarding decision, header fields and event code of every output,
       links to read, cal_parity_error (seen in 11), quiet-slot and
       missing-slot and outside counts, acquisition drop and links leaving live
   * - Header
     - 11
     - decisions, links read
     - tx header registers and tx_start (seen in 12), current cell of every
       output, input event codes (with the timer state of cycle 10)
   * - Event
     - 12
     - codes, entry ports, fill record of the cell that ended in 11
     - event code and port registers (seen in 13), strobe loaded in 13 or 14
   * - Data read
     - 15 to 118
     - ring byte 6 + (c - 15) of the entry named in cycle 0, forwarded
       links only
     - link byte (loaded at the end of c + 2), crossbar byte,
       ``tx_payload`` (seen in c + 5, so payload byte k in cycle 20 + k)

The cell of slot s is on the wire from cycle 12 of slot s (``tx_start``)
to cycle 11 of slot s + 1. Its egress slot field is (s + 6) mod 2^SLOT_BITS,
or 0 when the slot sends unsynchronized idle cells.

Forwarding decision
~~~~~~~~~~~~~~~~~~~

Output o forwards the cell of link i (the entry's port) in cycle 10 only when
the timer is acquired, the pipeline of slot s started under it, and all of
these hold: the entry's parity is good, the entry is enabled, link i was
live in cycle 9, the tag of link i was present in cycle 0 and is of type
data, its epoch equals the active epoch taken in cycle 3, and its source
equals the entry's source.

The output code is 8 when the slot is not usable (timer not acquired, or
the pipeline started before the acquisition), and otherwise that of the
first failing condition in the order above: parity 2, enable 1, live 3,
present tag 4, data 5, epoch 6 and source 7, or 0 for a forwarded cell. One
case differs from this order. When the named link is live and has no
present tag, and its unsynchronized flag gathered in cycle 8 is set, the
code is 5 instead of 4, as for a link that delivered an idle cell. Code 5
therefore means that the named input carries an idle cell, synchronized or
not. The per-link counters see no difference, because codes 1 to 8 all count
as output idle cells. An output whose transmit mode request is not normal
has code 9 whatever else holds, and sends no cell (see Lane diagnostics and
test modes). Code 9 counts in no counter.

The input code of link i is 7 or 0 when it was not live in cycle 9 (7 when
its tag was present), then 6 with no present tag (also after an
unsynchronized idle cell, which sets no tag), 2 for an idle cell, 1 when
some output forwards it, 5 when no good enabled entry names it, 3 for an
epoch mismatch and 4 otherwise.

Live links
~~~~~~~~~~

A link joins in cycle 1 of slot 0 (seen from cycle 2), when the slot's
pipeline started under the acquired timer, its tag was present in cycle 0,
its lost register is low in cycle 1 and clk_dec is tracking. A link leaves
live in every cycle in which its lost register is set, and all links leave
while clk_dec is in reset (and 4 edges after), while the timer is not
acquired, at an acquisition and at a drop.

Each link has a missing-slot count, updated in cycle 10 of every slot read
under the acquired timer. It is cleared when the link is not live or when
the link's tag was present in cycle 0 of that slot, and it is incremented
otherwise. A live link whose count reaches 2^SLOT_BITS, that is a whole wrap
of slots read while it was live with no tag of its own present, leaves live
at the end of that cycle 10 (seen from cycle 11). Nothing else changes. No
fill is raised, no tag is cleared and no counter counts it. The counts are
cleared at an acquisition, at a drop and by the clk_sym reset. The link can
join again at a later slot 0 under the join rule above.

Each link also has an outside count, updated in cycle 10 of every slot read
under the acquired timer. A good event of the link (a data or idle cell with
a good header and a slot number within the wrap, seen while the timer is
acquired and not in the two cycles after an acquisition) is just outside
when its slot h and the slot s being read give (h − s − 1) mod 2^SLOT_BITS
from 8 to 10, or 2^SLOT_BITS − 2 or 2^SLOT_BITS − 1. In cycle 10 the count
is cleared when the link is live, when no link is live, when the link's
lost register is set or it is in a receive test mode, and when the link has
had a good event since the last update that was not just outside. Otherwise
it is incremented if the link has had a just-outside event since the last
update, and kept if it has had no good event. An event in cycle 10 counts
toward the next update. When a count reaches 2^SLOT_BITS, a whole wrap of
slots in which the link's good cells all landed just outside while another
link was live, the timer drops as on a late offset seen in cycle 10 of that
slot (Acquisition, drop and output timing). The counts are cleared at an
acquisition, at a drop and by the clk_sym reset.

The lost register is ``rx_loss | ~rx_framed`` delayed by one cycle. A loss
pulse from the receiver in cycle r sets it in r + 1, clears live and every
tag of the link at the end of r + 1, and raises ``tx_fill`` on every output
whose current cell comes from the link in r + 3, never earlier than cycle 2
of that cell, so the commas always go out. Fill then holds to the end of the
cell.

.. list-table:: Lost register first set in cycle c of slot s
   :header-rows: 1

   * - c
     - Slot s
     - Slot 0 (join and commit)
   * - 0 or 1
     - output idle (code 3), input code 7 if the tag was present
     - no join, and no vote because live is clear in cycle 2
   * - 2
     - output idle (code 3)
     - the link still votes with its slot-0 tag, then leaves
   * - 3 to 8
     - output idle (code 3)
     - already decided
   * - 9 or 10
     - forwarded, then filled from cycle 14 (header and payload)
     - already decided
   * - 11 to 127
     - cell of slot s filled from cycle c + 2, at the earliest cycle 14
     - already decided

A loss in cycles 0 to 9 of slot s + 1 fills the tail of the cell of slot s
from cycle c + 2 as well. A loss in cycle 10 or 11 of slot s + 1 comes too
late for that cell, which ends in cycle 11. The next slot whose match cycle
follows the loss sends idle.

Tags and ring entries
~~~~~~~~~~~~~~~~~~~~~

A valid bit is set only by a counted event. It is cleared at the end of
cycle 0 for tag s mod 16 of every link whether the cell is used or not, at
the end of every cycle with the link's lost register set (all 16 tags),
in every cycle while clk_dec is not tracking (all links), at an acquisition
(all links in the cycle the acquisition acts, before the acquiring cell's
tag is set) and by the clk_sym reset. The clk_dec reset also clears the
write side's toggles. The change that this makes at the toggle synchronizer
falls within the time when events are not taken, so it can never set a tag,
and an event already on its way when the reset arrives is dropped as well.

A ring entry is read in cycles 15 to 118 only for links that some output
forwards. Its last data word (word 54) was written 17 cycles before the cell
event, and the tag became valid at least one cycle before cycle 0, so the
write is long finished when the read starts. The next write of the same
entry belongs to the 16th stored cell after it (Deskew buffer). A clk_dec
reset clears the ring pointer while a read may still run, but the first
stored cell after the release needs a whole codeword at the decoder input
and the decoder's latency, far longer than the 104 cycles left of the read.

Page state and the armed flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``requested_page`` and both page epochs change in clk_mgmt on an accepted
arm, in the cycle after the bus request. clk_sym copies ``requested_page``
through two flops, and the flip is armed in clk_sym while that copy differs
from ``active_page``. The armed state is sampled in cycle 1 of every slot,
with the shadow epoch for the votes. A commit needs the sampled state in
cycle 2 of slot 0.

.. list-table:: Arm seen by clk_sym (second synchronizer flop) in cycle c
   :header-rows: 1

   * - c
     - Effect
   * - up to cycle 1 of slot 0
     - can commit in cycle 2 of this slot 0
   * - 2 of slot 0 or later
     - waits for the next slot 0

The commit writes ``active_page`` at the end of cycle 2. The calendar read
and the active epoch in cycle 3 already use the new page, so slot 0 is
forwarded under it. From cycle 3 the synchronized copy equals
``active_page`` and the flip is no longer armed in clk_sym. clk_mgmt sees
the new ``active_page`` through two clk_mgmt flops, and only then accepts
shadow writes and a new arm. The clk_sym copy of ``requested_page`` also
goes back to clk_mgmt through two flops and shows in REG_FLIP bit 19, so the
host can wait until clk_sym has seen an arm before the cards stamp the new
epoch.

The epochs reach clk_sym without a synchronizer. The active page's epoch
never changes while it is active. The shadow epoch is written on the same
edge as ``requested_page``, and clk_sym samples it only in cycle 1 of a slot
in which it already sees the flip armed, two clk_sym edges after the write
at the least. No arm is accepted while clk_mgmt sees the flip armed, and it
sees it armed until the commit has reached it, so neither epoch moves while
clk_sym can use it.

Port B of the calendar reads only the active page, and port A writes only
the page that clk_mgmt sees as shadow while it sees no flip armed. A page
becomes active only by a commit after an arm, and the arm follows the last
write, so the two ports never meet on one address with a write.

Acquisition, drop and output timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timer free-runs from its reset. Until it is acquired, every slot sends
an unsynchronized idle cell with slot field 0, the active epoch, source 0
and a zero payload. An acquisition moves the timer, so ``tx_start`` moves
once. ``tx_fill`` is raised from the cycle after the one
in which the acquisition acts up to the next ``tx_start``, and a
``tx_start`` that this cycle would have loaded is dropped. The cell in
progress is therefore cut short or followed by K30.7 until the next
``tx_start``. The first slot forwarded after an acquisition is the acquiring
cell's header slot h. Slots read before it still send unsynchronized idle
cells.

The transmitters pair the symbols of both lanes into code groups by the
parity of the cycle count since ``tx_start``, so ``tx_start`` never moves by
an odd number of cycles and the timer keeps its parity from its reset on.
Cell events are seen only in cycles with ``dec_phase`` clear, where an
acquisition with an even offset leaves the timer at the parity of D − 7. We
give the free-running timer that parity before its first ``tx_start``:

* After a clk_sym reset, the first cycle in which clk_dec is tracked
  decides, if it comes by cycle 7 of the timer. A timer of the other parity
  counts by two in the next cycle, and no acquisition is requested in that
  cycle.
* Offsets are stored with their low bit cleared.
* An acquisition whose position has the other parity than the running timer
  is rounded up by one cycle. This happens only when clk_dec is tracked too
  late for the first rule, and then at every acquisition up to the next
  clk_sym reset.

Every output's group boundary and running disparity therefore carry on
through an acquisition, and the cut or the K30.7 fill above is all it
changes.

The quiet-slot count is taken in cycle 10 of every slot read under the
acquired timer and is cleared when any link is live. When live is empty in
cycle 10 and the 2^SLOT_BITS - 1 slots before it were also quiet, the
acquisition is dropped at the end of that cycle. That slot still sends its idle cells, and the next
slot sends unsynchronized idle cells. A link that leaves on its missing-slot
count (Live links) is still live in that cycle 10, so when the last live
links leave that way and none joins again, the drop comes in cycle 10 of the
slot read one wrap later.

The read delay D is counted from the clk_sym cycle in which the acquiring
link's decoder delivers codeword word 62 of cell h to cycle 0 of slot h.
``tx_start`` follows 12 cycles after cycle 0, so the transmit latency T of
the specification is 12 cycles plus the transmitter's own latency. That
latency, from the clk_sym edge that takes ``tx_start`` to the first bit of
the comma at the pins, is 82 to 90 ns, depending on the clk_link cycle in
which the start synchronizer takes it. A link
1.5 slots later than the acquiring link raises its event 192 + 7 cycles after
the acquiring link's word 62 and its tag is valid one cycle later, so D must
be at least 200. The core accepts D from 224 to 511. At 511 a link 1.5
slots early is 5.5 slots ahead of the read, inside the 8-slot tag window.

A late offset (more than O_max = D − 8 cycles, Acquisition) measured from the
event in cycle e clears every offset's valid bit and drops the acquisition at
the end of e + 2, so the timer is not acquired from e + 3. Offsets measured
from events in e + 1 are cleared with the rest, events in e + 2 are not
measured, nor are events in the cycle of a wrap drop, so no offset taken
against the dropped timer survives. Events in e + 1 and e + 2 still write
tags, which the next acquisition clears. No event in e + 2 acquires, even
when a wrap drop came first, so the first event that can acquire is in
e + 3 and it finds no offset. A drop on an outside count takes the same
course with e the cycle 10 in which the count reaches 2^SLOT_BITS.
The drop is seen in cycle x + 10 − D of the late cell's slot, x being the
offset, and so never before cycle 3. For x up to D that slot sends
unsynchronized idle cells after its join and commit. For a larger x the
slot goes out, with the late link's cell missing, and the first slot whose
cycle 10 follows the drop sends unsynchronized idle cells. Live links are
cleared with the drop.

Slot events
~~~~~~~~~~~

The codes of the slot decided in cycle 10 are loaded in cycle 12, together
with the port field of every output's entry (``ev_out_port``, bits 3o + 2
to 3o for output o). The port is taken whatever the code, also from a
disabled entry or one with a parity error. The strobe is loaded at the end
of cycle 13 or 14, the one of them with ``dec_phase`` set after a cycle
without it, so it is high in cycles 14 and 15 or 15 and 16 and changes only
between clk_dec edges. ``ev_out_fill`` tells whether ``tx_fill`` was high in
any cycle of the cell that ended in cycle 11, which is the cell decided in
the slot before. If ``dec_phase`` stands still because clk_dec is in reset,
the slot's strobe is dropped.

The 32 code bits, the 24 port bits and the 8 fill bits change only at the
end of cycle 12 and are cleared by the clk_sym reset. clk_dec registers them
directly, like the strobe, and uses them only in the cycle in which it takes
the strobe, at least two clk_sym cycles after they changed. A slot has 128
clk_sym cycles, an even number, so the strobe is loaded in the same cycle of
every slot and strobes of a running timer are exactly 64 clk_dec cycles
apart.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect on the core
   * - clk_dec
     - The write side and its toggles are cleared. From the assertion until
       4 clk_sym edges after the release no event is taken, every tag is
       cleared and every link leaves live. Links rejoin at the first slot 0
       with a present slot-0 tag.
   * - clk_sym
     - Everything in clk_sym is cleared except ``active_page``, the
       requested-page synchronizer, the arrival offsets and the query reply
       data. Events and queries are taken again 7 edges after the release.
   * - clk_mgmt (soft)
     - The register target's state machine is cleared. ``requested_page``,
       the epochs, the query toggle and the reply synchronizer keep their
       levels.
   * - board
     - Everything is cleared, both page epochs are 0 and page 0 is active.

Register target
~~~~~~~~~~~~~~~

The target runs on clk_mgmt with one request in flight. ``bus_ack`` is a
one-cycle pulse with ``bus_err`` and ``bus_rdata``. A refused access returns
0xDEAD0BAD.

.. list-table::
   :header-rows: 1

   * - Address
     - Access
     - Content
   * - 0x000010 REG_FLIP
     - read, write
     - write: bit 8 arms a flip with the epoch in bits 7:0, refused while
       armed or while clk_sym is in reset; read: [7:0] active epoch, [15:8]
       shadow epoch, [16] armed, [17] active page as seen in clk_mgmt, [18]
       requested page, [19] clk_sym has seen the requested page, [20] a
       page copy runs; write bit 9 starts a page copy, refused while armed,
       while clk_sym is in reset, while a copy runs and while the pages are
       unknown, and a write with bits 8 and 9 set is refused
   * - 0x000011 REG_TIMER
     - read
     - [11:0] slot being read, [12] acquired, [15:13] acquiring link
   * - 0x000012 REG_COPY_STATUS
     - read
     - [0] copy busy, [1] last copy stopped unfinished, [2] pages unknown,
       [31:16] parity errors met by the copy
   * - 0x000013 REG_COPY_FIRST
     - read
     - [2:0] output and [14:3] slot of the first corrupt word, [31] valid
   * - 0x000030 + link
     - read
     - [9:0] arrival offset in clk_sym cycles (signed), [31] valid
   * - addr[23:20] = 1, [19:15] = 0
     - read, write
     - shadow page, [14:3] slot, [2:0] output; write [15:0] entry with
       parity generated; read [15:0] entry, [17:16] stored parity, [31]
       parity error; refused while armed, while clk_sym is in reset or
       while a copy runs
   * - addr[23:20] = 1, [19:14] = 2
     - read, write
     - packed shadow page, [13:2] slot, [1:0] output pair k; [15:0] entry
       of output 2k, [31:16] entry of output 2k + 1, parity generated on a
       write and not returned on a read; refused as the shadow window
   * - addr[23:20] = 2, [19:16] = 0
     - read
     - page [15], slot [14:3], output [2:0], read format as the shadow
       window; a write is refused, and a read while a copy runs

Any other address is refused. REG_TIMER and the offset registers are
clk_sym state. They are read through a toggle handshake and complete at
once with the error flag while ``sym_in_reset`` is set, also when the reset
arrives while the query waits. A query is issued only when the previous
one has drained and clk_sym reports itself settled. While settling after
its reset, clk_sym copies the query toggle into its reply toggle, so a
query dropped by the reset is never answered late.

Forwarding
----------

A cell of input i in slot s is forwarded to output o when every condition
below holds. Otherwise output o sends an idle cell and the cell is counted
under the first condition that failed, in the order of the list.

#. The calendar entry of output o for slot s in the active page has good
   parity.
#. The entry is enabled and names input i.
#. Link i is live.
#. The tag for slot s is valid and holds slot s.
#. The cell is of type data.
#. The cell's epoch equals the active page's epoch.
#. The cell's source equals the entry's source.

One input's cell can go to several outputs. Because of rule 6, no cell can
leave under a page other than the one its epoch names. Because an entry is
invalidated when read and when its link is lost, no old cell is sent twice.

Live links
~~~~~~~~~~

A link becomes live at slot 0 of a wrap when it is framed and its slot-0
cell is valid in the deskew buffer. It stops being live as soon as its
receiver declares the link lost, and its deskew tags are invalidated at
the same time. A live link that delivers no valid cell of its own for a
whole wrap of slots also stops being live, with its tags kept, and joins
again at a later slot 0.

Transmitter
-----------

Every output sends one cell per slot, starting at a fixed cycle of the slot
timer. The transmitter stamps the header (epoch, slot s + 6, type, source),
computes the CRC-8, encodes the RS parity, 8b/10b-encodes each lane and passes
the code groups through the 100 to 125 MHz gearbox to the ODDRX2F. Each
lane's code group enters the gearbox as two 5-bit halves in consecutive
clk_sym cycles.

When the link that feeds the cell in progress is lost, the transmitter
replaces the rest of that cell with K30.7 and sends idle cells from the next
slot. A fill of more than 8 codeword symbols leaves the cell uncorrectable,
so the next stage counts it as errored and discards it. A shorter fill is
corrected by the next stage, which then receives the cell exactly as it was
read from the deskew buffer. That cell had arrived whole before the loss, so
no corrupted data can pass either way. Until the slot timer is acquired every
output sends unsynchronized idle cells.

Link loss, reference loss and restart
-------------------------------------

Link loss
~~~~~~~~~

When a receiver declares its link lost, the link stops being live and its
tags are invalidated in the same cycle. Detection takes at most
0.9 µs from the pads and the fill starts within a few cycles, so every output
fed by the link stops carrying its data within one slot. The receiver retrains by itself
and the link becomes live again at the first wrap for which its slot-0 cell is
in the deskew buffer.

Reference loss
~~~~~~~~~~~~~~

The reference pin clocks a small divider whose output is sampled in
clk_mgmt. The reference is declared lost when the divider output has not
changed for 8 clk_mgmt cycles (320 ns). PLL lock alone is not used, because a
PLL that has lost its input may keep oscillating. Loss asynchronously asserts
every fabric reset, which drives the transmit gearing to a static level, so
the outputs are quiet within 0.5 µs. The register port, the calendar host
port and the counter host ports run on clk_mgmt, so every register stays
readable.

Restart
~~~~~~~

When the reference is back and both PLLs have held lock for 2^15 clk_mgmt
cycles (1.31 ms), the reset controller releases the domains in order. First
the ECLKSYNCB outputs are stopped, the CLKDIVF dividers are reset and released
and the edge clocks restarted. Then clk_link, then clk_sym and clk_dec are
released. Transmitters send unsynchronized idle cells, links retrain, the
slot timer is acquired again and forwarding resumes at the next wrap, with no
host command.

Resets of one domain
--------------------

Every fabric domain has its own reset, asserted asynchronously and released
through a synchronizer in that domain. The host can hold any one domain in
reset through the domain reset register, which the tests use.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain
     - Effect
   * - clk_link, one side
     - Both pointers of that side's receive and transmit gearbox rings stop.
       The side's links lose framing and are no longer live, and their
       outputs go quiet. After release the rings restart at their designed
       distance once both clocks run, the links retrain and rejoin at a wrap.
       The side's outputs may restart up to 8 ns from their phase before.
   * - clk_sym
     - Receivers, slot timer, crossbar and transmitters stop and every output
       goes quiet. Page state is kept. After release the timer is acquired
       again, links retrain and forwarding resumes at a wrap.
   * - clk_dec
     - Decoders and statistics updates stop, every tag is invalidated,
       every link stops being live and no cell is forwarded. Links stay
       framed. After release they become live again at the next wrap. A
       pair update that is complete and waits for its write is kept and
       counted after the release.
   * - clk_mgmt (soft reset)
     - The register port, its handshakes and the alarms restart. Fabric
       traffic, page state and counters are not disturbed. An access in
       flight is dropped, never replayed.

No port accepts a transfer while the logic behind it is in reset. An access
to a register whose domain is in reset completes at once with the error flag
and the read value 0xDEAD0BAD. The handshake flops on both sides reload from
the other side's level when either side leaves reset, so no access is
replayed or lost.

Counters
--------

Each link has a set of 32-bit counters, kept in block RAM and updated on
clk_dec by read-modify-write. While the fabric runs, a host read is served on
the update side in a cycle that each slot's update schedule leaves free, and
the whole counter is read as one snapshot. While clk_dec is in reset nothing
writes, so the host reads the counter RAM directly on its clk_mgmt port. A
host read never meets a write to the same address from the other port.
Block RAM keeps its contents through every reset, so the statistics units
clear all counters in one sweep soon after a board reset, and every counter
reads 0 until that sweep has finished. The management interface
gives the update schedule, the register window and the read and clear rules.

Pair counters
~~~~~~~~~~~~~

Each output also keeps a cell counter and a discard counter for every input,
128 counters in all. We count at the output, because each output decides
once per slot and its calendar entry names exactly one input. For output o
in slot s, when the entry has good parity, is enabled and names input i:

* the cell counter of (i, o) counts one when o sends the cell of link i
  whole;
* the discard counter of (i, o) counts one when link i is live, a cell was
  due from it, and o does not send it whole. This covers a missing ring
  entry (an uncorrectable cell, a failed header, a cell dropped incomplete
  or never received), a cell that fails the epoch or the source rule, and a
  forwarded cell that the transmitter cut short with K30.7 because link i
  was lost while the cell was on the wire;
* nothing is counted while link i is not live, when it delivered an idle
  cell, when it has no ring entry while its unsynchronized flag is set, on a
  parity error or a disabled entry, and in a slot that is not usable.

.. list-table:: Pair update for the decision of slot s
   :header-rows: 1

   * - Output code of slot s
     - Fill flag of its cell
     - Counted
   * - 0, forwarded
     - 0
     - cell counter of (i, o)
   * - 0, forwarded
     - 1
     - discard counter of (i, o)
   * - 4, live link without a ring entry
     - either
     - discard counter of (i, o)
   * - 6, epoch, or 7, source
     - either
     - discard counter of (i, o)
   * - 1 disabled, 2 parity, 3 not live, 5 idle cell, 8 slot not usable,
       9 output in a test mode
     - either
     - nothing

Every fill counts as a cut, also a fill of 8 codeword symbols or fewer,
which the next stage corrects (see Transmitter). A loss whose lost register
is first set in cycle c of slot s + 1, with c from 2 to 9, fills symbols
118 + c to 127 of the cell of slot s. That cell counts as a discard here and
arrives whole at the next stage.

A cell that several outputs forward counts once in the cell counter of
each of their pairs. Each output decides on its own, so one cell can count
as a cell at one output and as a discard at another. For example, outputs 1
and 2 both name input 5, with entry sources 0x123 and 0x124, and the cell of
link 5 carries 0x123. It counts in the cell counter of (5, 1) and in the
discard counter of (5, 2), and link 5 reports input code 1.

The unsynchronized flag follows a link's latest cell (see Unsynchronized
flag), so its changes reach the decisions early, by up to 3 slots on a link
1.5 slots ahead of the acquiring link. When the upstream stage of such a
link returns to synchronized cells, up to 3 slots that carried
unsynchronized idle cells are decided with the flag already clear, and each
output that names the link in them counts a discard. When the upstream
stage turns to unsynchronized idle cells, a cell lost in up to 3 slots
before the first of them counts nothing. The reference model takes each
link's flag in cycle 8 of every slot from the testbench, so it predicts
both.

Deferred update
~~~~~~~~~~~~~~~

Whether a forwarded cell was cut is known only when it has left, so every
decision is counted one slot late. The statistics unit of link o, which
also counts output o, keeps the output code and port that the strobe of
slot s brought for o. At the strobe of slot s + 1 it counts that decision
with the strobe's fill bit, which describes the cell that ended in cycle 11
of slot s + 1, that is the cell of slot s. It then keeps the decision of
slot s + 1.

The kept decision is counted only when the next strobe arrives exactly 64
clk_dec cycles after the strobe that brought it and does not carry code 8
for the output. Otherwise the decision is dropped without a count. A gap of
another length means that an acquisition moved the timer, that a clk_sym
reset restarted it or that a strobe was dropped. Code 8 catches a clk_sym
reset that ends just so that the gap is 64 cycles again. The element cannot
make such a reset on its own, because a clk_sym reset alone is set and
cleared by two register writes more than 5 µs apart, but the check costs
nothing. From a usable slot nothing else leads to code 8 one slot later,
because a drop of the timer follows a slot with no live link, whose
decision counts nothing. The clk_dec reset clears the kept decision, and
the first strobe after it never completes one.

A decision is therefore counted only when clk_dec took the strobes of slots
s and s + 1 with no clk_sym reset, acquisition or clk_dec reset between
them. Once the strobe of slot s + 1 has completed it, the update waits
about a slot for its write, and a clk_dec reset in that time no longer
loses it. The statistics unit keeps it through the reset and writes it in
the first sweep after the release, before any new update can be
completed, and a pair clear after the release zeroes it like any other
count. Only the board reset clears a completed update (management
interface, Pair updates at a clk_dec reset). A forwarded cell that such an event stops or cuts counts in no pair
counter, although counter 15 of its output has counted it. Events while
clk_dec is in reset are not counted, as for the per-link counters.

Sums
~~~~

Only the cell counters have a sum over per-link counters, and only at the
output. Take two readings while output o has forwarded nothing for two
slots, with no reset, acquisition or clear in between. The sum of o's eight
cell counters then rises by the rise of its counter 15 less the rise of its
counter 17. In such an interval every fill is the cut of a forwarded cell,
which counter 15 counted when it was decided.

The discard counters have no such sum. Comparing the discards of input i
over all outputs with link i's discard counters (10, 11 and 13) fails in
the multicast example above, where the pair discards of input 5 rise by one
and the discard counters of link 5 stay still. It also fails when two
outputs discard the same cell, which link i counts once, and for a cut cell,
which link i counted as forwarded. The reference model therefore computes
every pair counter from the calendar and the cells, and the top-level
testbench compares all 128 with it.

Storage
~~~~~~~

The 16 pair counters of output o (8 inputs, 2 kinds, 32 bits) are words
32 + 8k + i of the counter RAMs of link o's statistics unit, for input i
and kind k (0 cells, 1 discards). The two 16-bit halves sit in the two RAMs
at one address, as for the per-link counters, and the RAM address grows
from 5 to 6 bits. A 64 by 16 RAM still takes one DP16KD, so the element
still uses 120 of its 208. Pair RAMs of their own, two DP16KD per output
for 32 bits with a clk_dec and a clk_mgmt port, would have taken 16 more,
136 in all, over the block-RAM budget of 122.

Lane diagnostics and test modes
-------------------------------

Any link can be taken out of traffic to test its lanes, each direction on
its own and with no extra pin. The receiver of link n can check a
pseudo-random bit sequence (PRBS) on both lanes or hold its taps, and output
n can send a PRBS or loop the bits that link n receives back to the far end.
The host can insert single bit errors, scan the eye of a lane tap by tap and
read the eye that the last training sweep found. The registers are given in
the management interface (Lane diagnostics).

Modes
~~~~~

.. list-table:: Modes of link n
   :header-rows: 1

   * - Direction
     - Mode
     - Behaviour
   * - receive
     - 0 normal
     - cells, training and loss rules as in Receiver
   * - receive
     - 1 PRBS check
     - taps held, both lanes checked against the receive pattern, link not
       live
   * - receive
     - 2 hold
     - taps held, no training and no checking, link not live
   * - transmit
     - 0 normal
     - cells as the calendar names them
   * - transmit
     - 1 PRBS send
     - both lanes send the transmit pattern
   * - transmit
     - 2 loopback
     - both lanes send the bits that the receiver of link n samples
   * - transmit
     - 3 quiet
     - internal only, both lanes low, from a clk_sym reset until the first
       copy of the modes

Each direction has its own pattern (PRBS-7 or PRBS-31) and invert bit,
shared by both lanes. Mode 3 cannot be written in either direction. Each
lane also has a host tap (0 to 127) with an override bit, and two actions:
clear the lane's counts and insert one bit error. The mode registers are
kept in clk_mgmt and only the board reset clears them, so a link keeps its
modes and host taps through a soft reset, a domain reset and a reference
outage.

Training is suspended while the receive mode in force is not normal, and
while the transmit mode written for output n is loopback, even before the
output has switched. While it is suspended, a lane with its override set is
moved to its host tap and a lane without it keeps its tap. When the
suspension ends, a link that is not framed sweeps again and a framed link
carries on.

Patterns
~~~~~~~~

Both patterns come from a Fibonacci LFSR with stages s[1] to s[N]. Each step
forms b = s[N] XOR s[M], moves every stage k from 1 to N − 1 into k + 1,
loads b into s[1] and sends b XOR invert. PRBS-7 (x^7 + x^6 + 1) has N = 7
and M = 6, and PRBS-31 (x^31 + x^28 + 1) has N = 31 and M = 28. Without
invert, every bit of the sequence equals the XOR of the bits N and M places
before it.

The generator of lane 0 starts with every stage at one, and that of lane 1
with s[1] = 1 and every other stage at zero. A generator is loaded with its
seed in every clk_sym cycle in which the transmit mode at the chunk is not
PRBS send, so the first chunk after entry carries bits 0 to 4 from the seed.

.. list-table:: First 40 bits after entry without invert, bit 0 first
   :header-rows: 1

   * - Pattern
     - Lane 0
     - Lane 1
   * - PRBS-7
     - 00000 01000 00110 00010 10001 11100 10001 01100
     - 00000 11000 01010 00111 10010 00101 10011 10101
   * - PRBS-31
     - 00000 00000 00000 00000 00000 00011 10000 00000
     - 00000 00000 00000 00000 00000 00100 10000 00000

The first bit from a generator goes first on the wire. In clk_sym each lane
moves 5 bits a cycle, and bit 0 of each 5-bit chunk is the earliest. The
transmitter sends chunk bit 0 through ODDRX2F input D0, and bit 0 of a
received chunk came from IDDRX2F output Q0. A pattern replaces the 8b/10b
code groups of the lane and is not itself coded.

PRBS-31 with invert set is the 2^31 − 1 sequence of ITU-T O.150
(section 5.8), whose output is inverted. With invert clear it is the
non-inverted form. O.150 has no 2^7 − 1 sequence, so PRBS-7 is defined here
by its polynomial alone. O.150 takes its output from the last stage where we
send the feedback bit, which only shifts the phase of the sequence, and a
checker locks to any phase. A test set configured for O.150 PRBS-31
therefore works with invert set, in the receive fields when it sends and in
the transmit fields when it checks.

Checker
~~~~~~~

Each receive lane has a checker in clk_sym. It takes the lane's 5 received
bits per cycle, XORed with the receive invert bit, before word alignment. It
runs while the receive mode in force is PRBS check. Otherwise it waits in
seek, counts nothing and keeps its counts.

In seek the checker predicts every received bit from the bits N and M places
before it, and a cycle is clean when all five predictions match. A cycle
whose prediction would reach back before the start of seek is not clean.
After 16 clean cycles in a row the checker locks, loads its own LFSR with
the last N received bits and compares from the next cycle. On a clean stream
it compares from cycle 18 of seek with PRBS-7 and from cycle 23 with
PRBS-31 (180 and 230 ns).

Once locked, every received bit that differs from the checker's own sequence
counts one error, so one wrong bit on the wire counts exactly once, and
every cycle adds 5 compared bits. The locked cycles are grouped in windows
of 32 from the lock. When 8 cycles of one window have held an error, the
checker counts a lock loss and seeks again with a fresh history, and nothing
is counted while it seeks. Random errors lose lock about once a day at a bit
error ratio of 10^-3 and hundreds of times a second at 10^-2.

Each lane keeps a 32-bit error count, a 48-bit count of compared bits and a
16-bit count of lock losses. Each stops at all ones. They are cleared
together by a clear of the lane or by the clk_sym reset. A clear also sends
the checker back to seek without counting a lock loss. It waits until no tap
command is open and 32 clk_sym cycles have passed since the last one
completed, so one write that sets a tap and clears the counts clears them
after the new tap has settled. At 500 Mb/s the compared-bit count reaches
all ones after 2^48 bits, 5.6 × 10^5 s or about 6.5 days.

A lane that stays at the level of the pattern's all-zero state (low with
invert clear, high with invert set) predicts itself, and the checker locks
on it with no error. The host tells it from a clean lane by an error
inserted at the far end, which counts once on a live lane and never on a
static one.

Receive test modes
~~~~~~~~~~~~~~~~~~

Link n requests a receive test mode while its copy of the modes is valid and
its receive mode is not normal. The core puts the request in force
(``rx_test``) at cycle 0 of the next slot, or at once while the timer is not
acquired, and drops it at once when the request goes. The receiver runs the
requested mode only while it is in force, and normal otherwise.

While a receive test mode is in force the link is not live and its ring tags
are cleared, as for a lost link. Outputs that name it send idle cells with
output code 3, which counts in no pair counter. Unlike a loss, the entry
cuts no cell (design review, D2). The cell on the wire when the mode takes
effect was read whole from the ring and goes out whole, with no K30.7 fill
and no cut counted. The framer goes idle without a loss pulse. A framed link
first delivers the rest of its current cell, up to word 63, and a link in any
other state stops at once. The link reads unframed, no alarm is raised and no
link loss is counted. The other links are not disturbed. The commit rule
counts only live links, so the link neither votes nor abstains.

When the receive mode returns to normal, the link is not framed. It trains
again and rejoins at the first wrap whose slot-0 cell it delivers, with no
host command, which with the product's training takes about 2.8 ms and up
to one wrap (5.24 ms) more.

In hold the taps stay where they are, or at the host taps, and nothing is
trained or checked. The received bits still feed loopback.

Transmit test modes
~~~~~~~~~~~~~~~~~~~

The core takes the transmit mode request of output o into the decision of
cycle 10 of every slot. In any mode but normal the output forwards nothing
and its code is 9. The decided mode goes to the transmitter with
``tx_start``, which pulses every slot from the clk_sym reset on, acquired or
not, and the transmitter switches at the chunk that carries symbol 0 of that
cell. A mode change therefore falls on a cell boundary on the wire and never
cuts a cell.

In PRBS send each lane sends its generator. In loopback each lane sends the
bits that the receiver of link n takes in on the same lane, registered in
clk_sym, or zeros while the receive ring has no bits. They are taken before
word alignment and decoding, so the far end gets back its own bits as our
taps sampled them. After the ring stops, in a clk_link reset or a reference
outage, the echo waits until the link has its first copy of the modes, no
tap command is open or about to be issued, and the last one has settled. The
far end therefore gets no bits sampled on the way back to a host tap (see
Taps through resets). In quiet both lanes send zeros, as a transmitter in
reset does, and the core holds every output quiet until the first copy of
the modes after a clk_sym reset.

Loopback holds the receiver's taps (design review, D3). Training is
suspended as soon as the link's copy holds loopback, before the output
switches. The host therefore trains the link on cells first, then selects
loopback, and only then starts the far end's pattern. If the receive mode
stays normal, the pattern takes framing away and the receiver declares a
loss with the usual alarm. Hold, written in the same register write as
loopback, keeps the alarm quiet.

A write of 1 to a lane's insert action inverts bit 0 of the next chunk of
that lane when the output's mode at the chunk is PRBS send or loopback. In
normal or quiet it is dropped. The insert echo follows either way, so it
shows that the request arrived, not that a bit was inverted. Each insertion
makes exactly one error at a locked checker at the far end.

Far-end clock
~~~~~~~~~~~~~

The receive path has no clock recovery. Each lane is sampled at a fixed
DELAYF tap by an edge clock locked to the shelf reference, so the far end,
a test set included, must take its bit clock from that reference. A test set
that runs free slips a bit every few hundred microseconds, every 100 µs at
20 ppm. At each slip the checker's sequence is one bit off the received one,
about half the bits count as errors, and after 8 to 15 errored cycles the
checker loses lock and seeks again. A slip therefore shows as a lock loss
and a burst of errors (design review, D4).

Eye scan and trained eye
~~~~~~~~~~~~~~~~~~~~~~~~

The host scans lane l of link n while the far end sends a PRBS:

#. write LINK_MODE n with receive mode 1 and the far end's pattern and
   invert bit, keeping the transmit fields;
#. for each tap t, write LANE_CONTROL n,l once with host tap t, the override
   and the clear (t + 0x180);
#. read word 0 and then word 3 of the lane until bit 30 of word 3 equals bit
   16 of LANE_CONTROL n,l, which shows that the clear came after the tap
   settled;
#. wait for the dwell, 2 ms per 10^6 bits;
#. read words 0 to 3: the error count, the compared bits (word 2 bits 15:0
   above word 1), the lock losses and the locked bit, all captured by the
   read of word 0.

The other lane keeps its tap throughout. Afterwards the host clears the
override and writes the receive mode back to normal, and the link trains
again. A tap command crosses to clk_link and steps the DELAYF one tap every
3 clk_link cycles (24 ns), so a move across the whole range takes about
3 µs, and the clear follows 320 ns after the move.

Word 4 of each lane reports the eye that placed the lane: the first and last
taps of the widest clean run after the confirmation (its start, and its start
plus length − 1 times ``TAP_STEP``), the chosen tap it loaded, and a valid bit
that is set once the lane has been placed since the last clk_sym reset. The
run counts the clean taps of the sweep and of its probes, so it can be wider
than the sweep alone showed. The report is kept until the lane is placed
again or clk_sym is reset. A sweep that places no tap leaves word 4 as it
was. A sweep measures only every ``TAP_STEP``-th tap,
so a trained eye agrees with a full scan to one ``TAP_STEP``, not to one tap.

Mode copy into clk_sym
~~~~~~~~~~~~~~~~~~~~~~

The mode registers cross into clk_sym through a toggle handshake that runs
all the time (design review, D1). The clk_mgmt side loads a hold register
from every mode register and flips its request. The clk_sym side sees the
flip through two flops, copies the hold register into ``lane_config``, sets
``lane_config_valid`` and flips its answer. The clk_mgmt side sees the
answer through two flops and loads the next copy. The hold register does not
change while a copy is open, so no copy is torn. Each link registers its
32-bit slice and the valid bit once more.

The clk_sym flops, the valid bit and the link copies among them, are cleared
by the clk_sym reset, the clk_mgmt flops only by the board reset. The clk_sym
side copies whenever request and answer differ, so after a reset of either
side the handshake carries on from the other side's level and no copy is
lost or replayed. Clears and inserts are toggles compared between copies,
and each link takes its first valid copy after a reset as the reference, so
an action written before or during the reset is not carried out.

After every clk_sym reset the trainer and the transmitter of a link wait for
its first valid copy. A link in a test mode therefore comes back from a
reference outage or a clk_sym reset in the same modes, at its host taps
where the override is set, with no sweep and no cell sent in between.

.. list-table:: Figures of the test modes
   :header-rows: 1

   * - Figure
     - Value
   * - one copy round
     - at most 3 clk_mgmt and 3 clk_sym cycles (150 ns)
   * - register write to every link's copy
     - at most 3 clk_mgmt and 7 clk_sym cycles (190 ns), the open round,
       the next copy and the link register
   * - receive mode in force
     - cycle 0 of the next slot, at most 1.28 µs after the link's copy
   * - transmit mode on the wire
     - the first cell whose cycle-10 decision follows the link's copy, at
       most 1.28 µs later, plus the transmitter latency
   * - tap move
     - 24 ns a tap after the tap handshake, about 3 µs across the range
   * - line reload
     - LOADN low for 4 clk_link cycles (32 ns), then the steps of the command
   * - echo after a ring stop
     - 32 clk_sym cycles (320 ns) after the last tap command completes, once
       the modes are copied
   * - settle before a clear
     - 32 clk_sym cycles (320 ns) after the tap command completes
   * - checker lock on a clean stream
     - 18 cycles (180 ns) with PRBS-7, 23 cycles (230 ns) with PRBS-31
   * - compared-bit count at all ones
     - 2^48 bits, about 6.5 days at 500 Mb/s
   * - slip of a free-running far end
     - one bit every 100 µs at 20 ppm

Outcomes
~~~~~~~~

.. list-table:: Where a mode change meets other events
   :header-rows: 1

   * - Case
     - Outcome
   * - receive test mode entry and a flip
     - the link leaves live at cycle 0 of the slot in which the mode takes
       effect, so from that slot on it neither votes nor abstains, also in
       slot 0. A flip commits on the other live links as usual.
   * - receive mode back to normal and a flip
     - the link votes again from the slot 0 at which it rejoins
   * - transmit mode change and a flip
     - none. An output in a test mode forwards nothing under either page,
       and its first cell after the change is decided under the page active
       in that slot.
   * - every link in a receive test mode for a whole wrap
     - the timer drops its acquisition, as for a wrap with no live link, and
       normal outputs send unsynchronized idle cells until a link is back
   * - link loss in a receive test mode
     - no loss pulse, no alarm and no link loss counted. In PRBS check the
       checker loses lock, and a static input may then lock it again with
       no errors (see Checker). In hold nothing shows.
   * - link loss with the output in loopback and the receiver normal
     - the usual loss, ALARM bit 2 and counter 7, with the fill on outputs
       that carry the link's cell. The taps stay held while loopback is
       written, and the output keeps looping what the receiver samples.
   * - link loss with the output in PRBS send
     - the usual loss on the receive side. The output keeps sending its
       pattern.
   * - reference outage
     - every fabric domain is reset and every output is quiet. After the
       restart the modes are in force from the first copy, with no sweep and
       no cell before it. Generators start again from their seeds.
   * - clk_link reset of one side
     - the side's rings stop and its outputs go quiet. Modes stay in force.
       A locked checker counts a lock loss when its ring stops and seeks
       again once the ring restarts. A normal link on that side loses
       framing and trains again.
   * - clk_sym reset
     - as the reference outage for everything in clk_sym. Lane window reads
       are refused while clk_sym is in reset.
   * - clk_dec reset
     - test modes and checkers carry on. Normal links leave live and rejoin
       at a wrap as usual.
   * - soft reset
     - nothing changes. The registers keep their values and the copies go on.
   * - board reset
     - every mode is normal, every host tap 0 with the override clear, and
       every count, checker and eye report cleared. Links train as after
       power-up.
   * - receive test mode or loopback written during a training sweep
     - the sweep stops at its current taps, or a lane with its override set
       moves to its host tap. The eye report keeps the last completed sweep.
       Back in normal mode an unframed link sweeps again from tap 0.
   * - PRBS send written during a training sweep
     - the sweep goes on, the receiver is not suspended
   * - count read and a change of receive mode
     - the counts stay readable and are not cleared by any mode change.
       Leaving PRBS check stops counting, and entering it starts from seek.
   * - count read and the checker counting or losing lock
     - the read of word 0 captures all three counts and the locked bit in
       one clk_sym cycle, so words 0 to 3 belong together
   * - count reads of both lanes of a link
     - the two lanes share one capture. A read of word 0 of either lane
       replaces it, so words 1 to 3 belong to the lane whose word 0 was read
       last.
   * - count read and a clear of the same lane
     - order free. The read returns the counts from before the clear or
       after it, never a mix.

.. list-table:: What each reset does to the test modes
   :header-rows: 1

   * - Reset
     - Modes, host taps and overrides
     - Counts, checker state, eye report and captured words
     - Line taps and word 5 bits 6:0
   * - board
     - cleared
     - cleared
     - both lines loaded to tap 0
   * - reference outage
     - kept, in force again from the first copy
     - cleared
     - kept, and reloaded where the lane trains again (Taps through resets)
   * - clk_sym
     - kept, in force again from the first copy
     - cleared
     - kept
   * - clk_link of one side
     - kept
     - kept
     - kept, and reloaded where the lane trains again (Taps through resets)
   * - clk_dec
     - kept
     - kept
     - kept
   * - soft (clk_mgmt)
     - kept
     - kept
     - kept

Taps through resets
~~~~~~~~~~~~~~~~~~~

A trained tap is clk_sym state and is not kept through a clk_sym reset, but
the DELAYF line keeps its setting through every reset. The tap controller in
clk_link and both ends of its handshake are cleared only by the board reset,
so the controller keeps count of its lines' taps through clk_link and
clk_sym resets and a reference outage, and a command that is open when such
a reset begins is carried out. After a board reset the controller loads tap
0 into both lines before it takes a command. Every tap command carries a
hold flag per lane, set for a lane without a host tap while training is
suspended, and the controller does not step a held lane.

While the reference is lost, a runt clk_link edge could step a line without
a count, so the lanes that will train again are reloaded after every
clk_link reset, which a reference outage also asserts:

- The controller takes the link's clk_link reset through two flops of its
  own and marks both lanes for a reload in every cycle in which it sees the
  reset.
- Every tap command also carries a train flag per lane, set for the
  commands of a sweep and clear for those of a suspended link.
- The first command whose train flag is set for a marked lane loads that
  line with LOADN, sets its count to 0 and clears the mark, and then steps
  the lines to the command's taps like any command. A lane stays marked
  while the reset lasts, also if a command loads it meanwhile.

The first command of a sweep asks for tap 0, so the load takes the place of
the steps down and the sweep then runs as usual. A normal link whose
transmit mode is not loopback therefore loads both lines when it starts to
sweep, about 0.2 µs after the release of the clk_link reset, or just after
the first copy of the modes when clk_sym was reset as well.

A lane whose training is suspended (hold, PRBS check or loopback) is not
loaded. Where its override is set it goes back to its host tap, and where it
is not it keeps the tap that word 5 reported before the reset. With no host
tap written in the meantime neither line moves. A host tap written during
the reset is reached by steps from the counted tap. In loopback the echo
starts again only once the lines are there and have settled. The lane keeps
its mark and is loaded by the first command of the sweep that follows when
its suspension ends. A suspended link therefore keeps its taps through a
reference outage and a clk_link reset, and a far end sees no error from
them.

A runt edge on a suspended lane is not corrected while the suspension
lasts. Word 5 then shows the counted tap, which may differ from the line's
by the runt steps, and a host tap is reached from the wrong count. The next
sweep of the lane corrects both.

Word 5 bits 6:0 of a lane show the tap of its line as the controller counts
it. The controller reports both taps back to clk_sym when it completes a
command, and clk_sym takes them in every cycle in which no command is open.
While a command is open the word keeps the tap from before the command and
bit 8 is clear. LANE_CONTROL bits 6:0 read back the host tap last written,
which the lane takes only while its override is set and training is
suspended.

.. list-table:: Word 5 bits 6:0 around resets
   :header-rows: 1

   * - Event
     - Word 5 bits 6:0
   * - board reset
     - 0 from the first read after clk_sym leaves reset. Both lines are
       loaded to tap 0 once clk_link runs, and a normal link then trains.
   * - clk_link reset of the link's side
     - the taps from before the reset, also during it, since the lines keep
       them. Tap commands go on through the reset. A normal link sweeps
       again once its ring runs, its first command loads both lines, and
       the word follows each command of the sweep. A suspended link keeps
       its taps.
   * - clk_sym reset
     - the taps from before the reset from the first read after it. The
       trainer moves no line before the first copy of the modes. A normal
       link then sweeps again, and a lane with its override set in a test
       mode is already at its host tap.
   * - reference outage
     - as a clk_link reset of both sides and a clk_sym reset together

Model checking
--------------

The flip protocol and the pipeline that carries it out are checked with two
Murphi models before and beside the RTL. ``make model`` builds both with
rumur and runs them, and then runs each planted fault of the self-test,
which the models must catch.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - What it contains
   * - flip protocol
     - 3 links, 2 slots, epochs mod 4, two flips
     - 367,262
     - host shadow writes, arms and out-of-turn writes, ingress cards moving
       to the new epoch, cells with the card's epoch, a stray epoch or a
       failed check, link loss and retraining, fabric reset, both
       synchronizers, the abstain rule and forwarding
   * - commit pipeline
     - 3 links, 2 slots, one flip and a stray epoch
     - 6,809,731
     - the stages of the commit and calendar-read pipeline cycle by cycle,
       ring tags with their invalidation, live and lost registers, the
       two-flop requested-page synchronizer with a possible one-edge miss,
       and host arms, syncs and losses between any two cycles

Both check ownership (a shadow write never lands in the active page or meets
the calendar read), data (a forwarded cell's calendar was written for its
epoch, no tag is used twice, no cell of a link lost before the gather
stage is sent, a cell carrying the active epoch is never discarded), order
(forwarded epochs never go back) and progress (an arm that has reached
clk_sym commits at the first slot 0 where every voting cell carries its
epoch, and from every state a commit can still happen).

What the models leave out:

* Links are symmetric and every output forwards the link of the same
  number. Calendar contents are reduced to the epoch they were written for.
* Cell types are not modelled. A failed cell abstains, a good cell votes.
* The protocol model takes each slot as one step. The pipeline model merges
  the calendar request, read and select cycles into one step and the match
  and decide cycles into another, because the cycles in between change
  nothing the properties look at, and takes cell events only after the decision stage,
  because an event writes a tag that no stage of the same slot reads.
* The slot timer is acquired from the start. Acquisition, the timer drop,
  the clk_dec reset and the arrival offsets are covered by the core's unit
  testbench, not by the models.
* A live link leaves live only on a loss, which also clears its tags, and
  on a fabric reset. The leave on a missing-slot count is not modelled. It
  keeps the tags, but a link that leaves this way had no tag present at the
  slot 0 before, so it neither voted nor was forwarded there.

Writing the models settled these points, which the sections above now
state:

* The host must wait for the fabric's echo of an arm before it releases the
  ingress cards. Without it, a slot 0 whose cells all carry the new epoch can
  pass before the arm reaches clk_sym (protocol model, planted fault caught).
* The requested-page synchronizer in clk_sym is cleared only by the board
  reset. Cleared by a fabric reset, it showed the fabric a flip back to the
  old page, and cells of an old epoch were forwarded after newer ones.
* A lost link may join at slot 0 only if it is not lost in the classify
  cycle. The first pipeline model let a link lose and regain framing within
  one cycle and join with a cell captured before the loss. Framing takes at
  least four cells, so the model now lets a link come back only between
  slots, and the top-level testbench loses a link in the tag cycle of slot 0.
