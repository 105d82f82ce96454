Management interface
====================

The shelf controller reaches the element through a QSPI register port. The
port is sampled by clk_mgmt (25 MHz, own oscillator), so SCLK is never used as
a clock. Every register access becomes one transaction on an internal
register bus in clk_mgmt. The management block answers its own registers,
passes the flip, timer, offset, shadow and page addresses to the fabric core,
sends the counter and capture windows to the statistics unit in clk_dec and
the lane window to the receivers in clk_sym. Only one access is in progress
at a time.

Nothing the host reads waits on a fabric clock. Fabric status is copied into
clk_mgmt through synchronizers, and the counters can be read on their clk_mgmt
RAM port while clk_dec is in reset.

QSPI protocol
-------------

The port uses SPI mode 0. SCLK idles low, CS_N low frames a transfer, the
device samples IO[3:0] on rising SCLK edges and changes its outputs after
falling edges. Every phase carries 4 bits per SCLK cycle, most significant
nibble first. A transfer is made of the phases below.

.. list-table:: Transfer phases
   :header-rows: 1

   * - Phase
     - SCLK cycles
     - Driven by
     - Content
   * - Command
     - 2
     - host
     - 0x02 write, 0x0B read, 0x32 burst write, 0x6B burst read. Any other
       value is ignored until CS_N rises.
   * - Address
     - 6
     - host
     - 24-bit word address
   * - Write data
     - 8
     - host
     - 32-bit data, writes only
   * - Dummy
     - 8
     - host releases IO, device drives from the falling edge after dummy cycle 2
     - reads only, IO driven as 0 by the device
   * - Read data
     - 10
     - device
     - 32-bit data, then the status byte, reads only

A write access starts after the last data nibble has been sampled. If CS_N
rises earlier, nothing is written. A read access starts after the last
address nibble. The device latches the read data and the status byte at the
falling edge after dummy cycle 8 and releases IO after the falling edge of
read data cycle 10, or when CS_N rises.

.. list-table:: Status byte of a read
   :header-rows: 1

   * - Bit
     - Meaning
   * - 7
     - ready, the access completed before the data phase
   * - 6:2
     - zero
   * - 1
     - the domain behind the register was in reset
   * - 0
     - error, the access was refused or the address is not mapped

A read that is not ready returns data 0 and status 0x00, and the host
retries. The retry is served as follows:

* if the earlier read of the same address is still in progress, the retry
  waits for it and returns its result;
* if that read finished after its own transfer had passed the data latch, the
  result is kept for up to 4096 clk_mgmt cycles (164 µs) and the next read
  of the same address returns it without a new access;
* otherwise a new access is started.

A kept result is dropped by any write and by a read of another address.

A transfer that arrives while an access is in progress does not start one. A
read then reports not ready. A write is dropped and LAST_STATUS bit 2 is set.

Errors return the read value 0xDEAD0BAD from the management block. A read
that the fabric core refuses returns the value the core gives.

The port ignores every transfer whose CS_N fell while the management logic
was in reset (board reset or soft reset), up to the reset's last clk_mgmt
cycle. It accepts a transfer only after it
has seen CS_N high once out of reset. The port reads CS_N through two
clk_mgmt flops, so a transfer whose CS_N fell in the last clk_mgmt cycle of a
reset, the cycle that ends as rst_mgmt_n rises, is still taken.

Burst transfers
~~~~~~~~~~~~~~~

A burst moves consecutive words of the calendar windows in one transfer, so
a page costs 8 SCLK cycles a word instead of 16 or 26. Word k of a burst
that starts at address A goes to or comes from address A + k. Bursts never
carry a status byte. The host checks a burst, or a run of bursts, with one
read of LAST_STATUS afterwards.

.. list-table:: Burst windows
   :header-rows: 1

   * - Window
     - Words
     - Burst write
     - Burst read
   * - shadow
     - 0x100000 to 0x107FFF
     - yes
     - yes
   * - packed shadow
     - 0x108000 to 0x10BFFF
     - yes
     - yes
   * - page
     - 0x200000 to 0x20FFFF
     - no
     - yes

A burst write (0x32) has the command and address phases and then 32-bit
words of 8 SCLK cycles each until CS_N rises. Each word becomes a register
write after its eighth nibble. A word cut short by CS_N is dropped. A word
that completes while the previous word's access is still in progress is
dropped and sets LAST_STATUS bit 2, as a single write would.

A burst read (0x6B) has the command, address and dummy phases of a single
read and then 32-bit words of 8 SCLK cycles each until CS_N rises. Word 0
is latched at the falling edge after dummy cycle 8, as a single read, and
word k + 1 at the falling edge after the eighth nibble of word k. The device
fetches each word ahead of the host. The fetch of word 0 starts after the
last address nibble, and the fetch of word k + 1 starts at the latch of word
k, so it has 7.5 SCLK periods (2.5 µs at 3 MHz) against a calendar read of
about 0.2 µs. A fetch that is due while the bus is busy starts once it is
free. A word is one of the following at its latch:

* ready, with its data. A refused read returns 0xDEAD0BAD and counts as
  refused.
* not ready, returned as 0 and counted as dropped. The late result is
  discarded.
* outside an allowed window or past the end of the window where the burst
  started, returned as 0xDEAD0BAD and counted as refused. No access is
  made, and no fetch ever starts past the end of a window.

A word's outcome counts in LAST_STATUS only when the host takes its first
nibble, at the first rising SCLK edge after its latch. The falling edge
after the host's last nibble latches one more word, which the host never
takes, so that word counts nowhere, and neither does a word fetched ahead
and never latched because CS_N rose.

A burst write that starts outside the shadow windows, and every burst word
past the end of its window, is refused without an access in the same way.
Any burst drops a kept read result at the end of its address phase, and a
burst word never becomes a kept result. A single read of the address that a
burst fetch is still reading joins that fetch, as it joins any read in
progress.

Timing
~~~~~~

SCLK, CS_N and IO pass through two clk_mgmt flops each, and a third SCLK flop
detects the edges. The IO nibble is taken from the same sample that first
shows SCLK high, so data and clock see the same synchronizer delay. The read
data register loads in the clk_mgmt cycle after the falling edge has been
detected.

.. list-table:: Figures used in the timing budget
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - clk_mgmt period
     - 40 ns
     - oscillator
   * - input pad and route to the first flop
     - 3 ns
     - allocation, checked against a routed run by the I/O budget of the clock crossings note
   * - read data flop to pad, output buffer included
     - 6 ns
     - allocation, checked the same way
   * - board delay, each way
     - 1 ns
     - assumed
   * - host setup time on IO
     - 10 ns
     - assumed
   * - skew between SCLK and IO at the device pins
     - 2 ns
     - assumed

Read data is the limiting path. After a falling edge reaches the pin, the
first synchronizer flop takes the new level at the latest one full clk_mgmt
period later (the edge just missed), the second flop one period after that,
and the data register one more period later. The host sees the new nibble at
most 3 + 3 × 40 + 6 + 1 = 130 ns after the falling edge at the device pin,
which is 131 ns after the falling edge at the host. With 10 ns of host setup
the low phase of SCLK must last at least 141 ns, which would allow 3.5 MHz at
a 50 % duty cycle. We rate the port at 3 MHz. Its low phase is 167 ns, which
leaves 26 ns, or 150 ns with 9 ns left at a 45 % duty cycle. The data stays valid until the next falling edge has
been detected, so host hold time is never at risk.

On the write side the device takes IO at the first clk_mgmt edge that sees
SCLK high. That edge comes at most one period plus the input delay after the
rising edge, so IO must be held for 40 + 3 + 2 = 45 ns after the rising edge.
The host changes IO only after the next falling edge, at least one high phase
(150 ns) later.

.. list-table:: QSPI timing at the device pins
   :header-rows: 1

   * - Parameter
     - Min
     - Max
     - Note
   * - SCLK frequency
     -
     - 3 MHz
     - low phase at least 141 ns, duty cycle 45 % to 55 %
   * - SCLK high and low phase
     - 150 ns
     -
     - at 3 MHz
   * - IO setup to rising SCLK (host to device)
     - 10 ns
     -
     - IO changes after the previous falling edge
   * - IO hold after rising SCLK (host to device)
     - 45 ns
     -
     -
   * - IO valid after falling SCLK (device to host)
     -
     - 130 ns
     - at the device pin
   * - CS_N low to first rising SCLK
     - 100 ns
     -
     - two clk_mgmt samples with CS_N low before the first SCLK high
   * - last falling SCLK to CS_N high
     - 50 ns
     -
     -
   * - CS_N high time
     - 200 ns
     -
     - CS_N seen high and IO released by the device
   * - host IO release after the last address falling edge
     -
     - 1 SCLK period
     - the device drives from the falling edge after dummy cycle 2

The dummy phase gives an access 7.5 SCLK periods, 2.5 µs at 3 MHz, from its
start to the data latch. Local registers take two clk_mgmt cycles. A counter
read, per-link or pair, takes at most about 1.6 µs, because the statistics
unit waits for a host step of its update schedule (see Counters) behind two
two-flop synchronizers. A ring read waits for a cycle without a capture write
(at most 63 clk_dec cycles) and takes at most about 1.6 µs. A core register
that answers later than about 2.3 µs is read on a retry.

Register bus
------------

The management block is the only master of the register bus towards the
fabric core. The bus runs on clk_mgmt and is reset by ``rst_mgmt_n``.

.. list-table:: Register bus to fabric_core
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - core_req
     - out
     - one-cycle pulse that starts an access
   * - core_we, core_addr, core_wdata
     - out
     - steady from core_req until core_ack
   * - core_ack
     - in
     - one-cycle pulse in any later cycle, ends the access
   * - core_err
     - in
     - with core_ack, the access was refused
   * - core_rdata
     - in
     - with core_ack, read data (0xDEAD0BAD on a refusal)

There is never more than one access outstanding, and there is no time-out.
The core must answer every request, at once with an error when the logic
behind the address is in reset. It must not answer a request that it
received before its last ``rst_mgmt_n``. An access is reported as "domain in
reset" when the core refuses it while ``sym_in_reset`` is set.

Register map
------------

Addresses are word addresses. Bits 23:20 select a window, and window 0 holds
the single registers. Every address not listed is unmapped. Reads of an
unmapped address and writes to a read-only register complete with the error
flag.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Owner
     - Content
   * - 0x000000
     - ID
     - R
     - management
     - 0x4354444D
   * - 0x000001
     - VERSION
     - R
     - management
     - 0x00010500
   * - 0x000002
     - STATUS
     - R
     - management
     - see below
   * - 0x000003
     - ALARM
     - R, write 1 to clear
     - management
     - see Alarms
   * - 0x000004
     - ALARM_MASK
     - RW
     - management
     - bit n set masks ALARM bit n from the alarm outputs
   * - 0x000005
     - DOMAIN_RST
     - RW
     - management
     - see below
   * - 0x000007
     - LAST_STATUS
     - R
     - management
     - see below
   * - 0x000010
     - FLIP
     - RW
     - core
     - see below
   * - 0x000011
     - TIMER
     - R
     - core
     - see below
   * - 0x000012
     - COPY_STATUS
     - R
     - core
     - see Calendar edits
   * - 0x000013
     - COPY_FIRST
     - R
     - core
     - see Calendar edits
   * - 0x000020 + n
     - LINK_STATUS n
     - R
     - management
     - [15:0] receiver status of link n, [16] link n live, [17] receive
       test mode in force, [19:18] transmit mode in force
   * - 0x000030 + n
     - OFFSET n
     - R
     - core
     - [9:0] signed arrival offset of link n in clk_sym cycles, [31] valid
       (cleared for every link by the board reset and when a late offset
       or an outside count drops the timer)
   * - 0x000040 + n
     - LINK_MODE n
     - RW
     - management
     - see Lane diagnostics
   * - 0x000050 + 2n + l
     - LANE_CONTROL n,l
     - RW
     - management
     - see Lane diagnostics
   * - 0x100000 to 0x107FFF
     - shadow window
     - RW
     - core
     - calendar entries of the shadow page
   * - 0x108000 to 0x10BFFF
     - packed shadow window
     - RW
     - core
     - two calendar entries of the shadow page a word
   * - 0x2xxxxx
     - page window
     - R
     - core
     - calendar entries of both pages
   * - 0x3xxxxx
     - counter window
     - R, clear by write
     - statistics
     - see Counters
   * - 0x4xxxxx
     - capture window
     - R
     - statistics
     - see Errored-cell capture
   * - 0x5xxxxx
     - lane window
     - R
     - receivers
     - see Lane diagnostics

.. list-table:: STATUS
   :header-rows: 1

   * - Bits
     - Content
   * - 0
     - reference present (reference monitor)
   * - 1
     - right PLL locked
   * - 2
     - left PLL locked
   * - 3
     - left link domain in reset
   * - 4
     - right link domain in reset
   * - 5
     - clk_sym domain in reset
   * - 6
     - clk_dec domain in reset
   * - 7
     - slot timer acquired
   * - 8
     - flip armed
   * - 9
     - active page
   * - 10
     - some LINK_MODE register is not normal in one of its directions
   * - 23:16
     - live links, link n in bit 16 + n
   * - 31:24
     - framed links, receiver status bit 0 of each link

Bit 10 follows the LINK_MODE registers in clk_mgmt. Bits 7, 23:16 and
31:24, and every LINK_STATUS register, come from a snapshot
of the clk_sym status. We take the snapshot through a toggle handshake, so a
multi-bit field such as a tap is never torn, and renew it every few clk_mgmt
cycles. These bits read 0 while clk_sym is in reset. The in-reset bits are
taken from each domain's own synchronized reset, so a 0 means that the domain
has really left reset.

.. list-table:: DOMAIN_RST
   :header-rows: 1

   * - Bits
     - Content
   * - 0
     - hold the left link domain in reset while 1
   * - 1
     - hold the right link domain in reset while 1
   * - 2
     - hold the clk_sym domain in reset while 1
   * - 3
     - hold the clk_dec domain in reset while 1
   * - 4
     - write 1 for a management soft reset, reads 0

Bits 3:0 are cleared only by the board reset. The soft reset restarts the QSPI
port, the register bus, the statistics handshake in clk_mgmt, ALARM,
ALARM_MASK and LAST_STATUS, and sets LAST_STATUS bit 3. It leaves
DOMAIN_RST, the page state, a page copy and its status, the counters and
every fabric domain alone. The write that asks for it completes before the
reset begins.

.. list-table:: LAST_STATUS
   :header-rows: 1

   * - Bits
     - Content
   * - 0
     - the last completed access ended with the error flag
   * - 1
     - the last completed access found its domain in reset
   * - 2
     - a write was dropped because an access was in progress. Cleared by the next write that is accepted.
   * - 3
     - a board or soft reset has happened since LAST_STATUS was last read
   * - 4
     - a burst word was refused since LAST_STATUS was last read
   * - 5
     - a burst word was dropped since LAST_STATUS was last read (cut short by
       CS_N, completed while an access was in progress, or not ready at its
       latch)
   * - 7:6
     - zero
   * - 31:8
     - word address of the first burst word counted in bits 5:4

Bits 1:0 follow every completed access except reads of LAST_STATUS. For a
burst read word they follow when the host takes its first nibble, and a
burst word refused without an access sets them to 01. After a write the
host reads LAST_STATUS. The read is not served before the write has
completed, so its answer describes that write.

Bits 31:3 collect over any number of transfers and a read of LAST_STATUS
returns them and then clears them, so the host checks a whole edit of many
bursts with one read. The board and the soft reset clear the register and
set bit 3, so a reset that fell inside a burst or a copy shows in that
same read.

.. list-table:: FLIP, read
   :header-rows: 1

   * - Bits
     - Content
   * - 7:0
     - epoch of the active page
   * - 15:8
     - epoch of the shadow page
   * - 16
     - flip armed
   * - 17
     - active page
   * - 18
     - requested page
   * - 19
     - clk_sym has seen the requested page (its copy, echoed back through two
       clk_mgmt flops, equals bit 18)
   * - 20
     - a page copy is in progress

A write with bit 8 set arms a flip and gives the shadow page the epoch in bits
7:0. After an arm the host waits until bits 16 and 19 are both set before it
tells the ingress cards to stamp the new epoch. Bit 19 is also set while no
flip is armed. A write with bit 9 set starts a page copy (see Calendar
edits), and a write with both bits 8 and 9 set is refused. Read bit 20 shows
a copy in progress, as COPY_STATUS bit 0.

.. list-table:: TIMER
   :header-rows: 1

   * - Bits
     - Content
   * - 11:0
     - slot being read from the deskew buffers
   * - 12
     - timer acquired
   * - 15:13
     - link the timer was acquired from

.. list-table:: Calendar windows
   :header-rows: 1

   * - Window
     - Address bits
     - Data
   * - shadow, 0x1xxxxx
     - [14:3] slot, [2:0] output
     - write [15:0] entry. Read [15:0] entry, [17:16] stored parity, [31] parity error. Refused while a flip is armed or clk_sym is in reset.
   * - packed shadow, 0x108000 to 0x10BFFF
     - [13:2] slot, [1:0] output pair k
     - write [15:0] entry of output 2k, [31:16] entry of output 2k + 1, parity generated for each. Read returns both entries in the same layout, without parity. Refused as the shadow window.
   * - page, 0x2xxxxx
     - [15] page, [14:3] slot, [2:0] output
     - read only, same read layout as the shadow window

Calendar edits
--------------

A restoration changes a few hundred entries of the calendar, so the host
copies the active page into the shadow page and rewrites only the changed
entries before it arms.

A FLIP write with bit 9 set starts the copy. The copy reads the page that
the management side sees as active on port A of its 32 block RAMs and writes
the other page's 32 RAMs on their own port A, all eight outputs of one slot
in each clk_mgmt cycle, slot 0 first. It takes 4,098 clk_mgmt cycles
(164 µs). The stored 18-bit words move with their parity bits as stored, so
a corrupt entry stays corrupt in the shadow page. The copy checks every word
as a host read does, counts the words with a parity error, and keeps the
slot and output of the first one. The host then rewrites that entry in the
shadow page before it arms, instead of searching the page. Port B keeps its
once-a-slot reads of the active page in clk_sym, so the copy runs in
clk_mgmt alone and adds no clock crossing.

.. list-table:: COPY_STATUS
   :header-rows: 1

   * - Bits
     - Content
   * - 0
     - a copy is in progress
   * - 1
     - the last copy was stopped by a clk_sym reset before it finished. Cleared when a copy completes.
   * - 2
     - both pages count as unknown. Set by the board reset, cleared by the first commit after it.
   * - 15:3
     - zero
   * - 31:16
     - parity errors met by the last copy, or by the one in progress

.. list-table:: COPY_FIRST
   :header-rows: 1

   * - Bits
     - Content
   * - 2:0
     - output of the first corrupt word the last copy met
   * - 14:3
     - its slot
   * - 30:15
     - zero
   * - 31
     - bits 14:0 are valid

Bits 14:0 of COPY_FIRST are the address bits of that entry in the shadow
window. "First" is in copy order, the lowest slot and then the lowest
output. A copy clears the count and COPY_FIRST when it starts. Both
registers refuse writes.

.. list-table:: Copy start and refusals
   :header-rows: 1

   * - Request
     - Outcome while a copy runs
     - Copy start refused when
   * - FLIP write with bit 9 set
     - refused
     - a flip is armed, clk_sym is in reset, a copy runs, or the pages are unknown
   * - arm (FLIP write with bit 8 set)
     - refused
     -
   * - shadow or packed window, read or write
     - refused
     -
   * - page window read
     - refused
     -
   * - FLIP, TIMER, OFFSET, COPY_STATUS, COPY_FIRST and other registers
     - served
     -

Every refusal completes with the error flag and 0xDEAD0BAD. A copy start
refused while clk_sym is in reset also carries the in-reset flag.

The board reset makes page 0 active, and page 0 may be a page that a copy
or a burst had only partly written when the reset came. After the board
reset both pages therefore count as unknown and a copy is refused until the
first commit. The host reaches that commit by writing the shadow page whole
and arming. A clk_sym reset, which a reference loss or an unlocked PLL also
asserts, stops a running copy at once, because the copy is a run of shadow
writes and shadow writes are refused while clk_sym is in reset. The shadow
page is then partly copied and COPY_STATUS bit 1 says so. A soft reset
leaves the copy running and keeps its state, bits 2:0, the count and
COPY_FIRST. The clk_dec and link domain resets do not touch it.

A restoration edit then runs as follows:

#. Start the copy and read COPY_STATUS until bit 0 is clear. Check bit 1
   and the count, and read COPY_FIRST if the count is not zero.
#. Write each changed entry, and the entry that COPY_FIRST names, each in a
   one-word burst or in a burst of its own run of words.
#. Read LAST_STATUS once. Bits 5:3 clear means that every word was written
   and that no reset fell inside the edit.
#. Arm and wait for FLIP bits 16 and 19, as for any flip.

Port time
~~~~~~~~~

At the rated SCLK of 3 MHz a cycle is 333 ns. Each transfer also takes about
0.42 µs of CS_N framing (half a period after the last falling edge, and a
CS_N high time of 250 ns), which we add once a transfer.

.. list-table:: Port time at 3 MHz SCLK
   :header-rows: 1

   * - Operation
     - SCLK cycles
     - Time
   * - single write
     - 16
     - 5.75 µs
   * - single read
     - 26
     - 9.09 µs
   * - whole page by single writes
     - 32,768 × 16
     - 188.5 ms
   * - whole page by one burst of the packed window
     - 8 + 16,384 × 8
     - 43.7 ms
   * - copy, with its start and about 19 COPY_STATUS reads
     - 16 + 19 × 26
     - 0.18 ms
   * - edit of N entries, each in its own one-word burst, one LAST_STATUS read and the arm
     - N × 16 + 26 + 16
     - N × 5.75 µs + 14.8 µs, 2.96 ms for N = 512

The specification's limits are 50 ms for a whole page by burst, 1 ms for a
copy and 5 ms for an edit of 512 scattered entries with its arm. The commit
then follows at the first slot 0 at which every live link carries the new
epoch, at most one wrap (5.24 ms) after the ingress cards stamp it.

Counters
--------

Each link has 19 counters of 32 bits in block RAM. Link n's statistics unit
also keeps the 16 pair counters of output n, a cell counter and a discard
counter for each input, counted as the specification's Pair counters section
defines. Every counter wraps at 2^32. A counter that counts at most once per
slot, as every pair counter does, wraps after 2^32 / 781,250 per second =
5,497.6 s (about 92 minutes) at the full rate, so the host must read it at
least that often.

.. list-table:: Counter window, 0x3xxxxx
   :header-rows: 1

   * - Address bits
     - Content
   * - 19:11
     - zero
   * - 10:8
     - link n, which is also output n
   * - 7:6
     - zero
   * - 5
     - 0 per-link counters, 1 pair counters
   * - 4:0
     - per-link counters: counter index, 0 to 18 read. A write of any data to
       index 31 clears all 19 counters of the link. Every other access is
       refused. Pair counters: see the offsets below.

.. list-table:: Pair counter offsets, address bits 5:0
   :header-rows: 1

   * - Offset
     - Access
     - Content
   * - 0x20 + i (0x20 to 0x27)
     - read
     - cell counter of input i at output n (kind 0)
   * - 0x28 + i (0x28 to 0x2F)
     - read
     - discard counter of input i at output n (kind 1)
   * - 0x3F
     - write, any data
     - clears the 16 pair counters of output n
   * - 0x30 to 0x3E, a write to 0x20 to 0x2F, a read of 0x3F
     - none
     - refused with the error flag and 0xDEAD0BAD

The pair counter of input i and kind k at output n is at
``0x300020 | n << 8 | k << 3 | i``. For example, the cells of input 5 sent
by output 3 are read at 0x300325, its discards at 0x30032D, and a write to
0x30033F clears output 3. Address bits 5:0 are also the counter's word in
the RAM.

.. list-table:: Counter indexes
   :header-rows: 1

   * - Index
     - Counts
   * - 0
     - cells decoded
   * - 1
     - cells corrected (FEC good, at least one byte corrected)
   * - 2
     - cells uncorrectable
   * - 3
     - bytes corrected, in cells with FEC good
   * - 4
     - header failures (FEC good, and header check bad or a reserved type)
   * - 5
     - code violations, the decoder's per-cell count over the 128 symbols of
       the cell, commas included
   * - 6
     - cells dropped incomplete
   * - 7
     - link losses
   * - 8
     - cells forwarded (input event 1)
   * - 9
     - idle cells received (input event 2)
   * - 10
     - cells discarded, epoch (input event 3)
   * - 11
     - cells discarded, source (input event 4)
   * - 12
     - cells discarded, not addressed (input event 5)
   * - 13
     - cells missing while live (input event 6)
   * - 14
     - cells present while not live (input event 7)
   * - 15
     - output data cells (output event 0)
   * - 16
     - output idle cells (output events 1 to 8)
   * - 17
     - output cells cut short with fill
   * - 18
     - output calendar parity errors (output event 2)

An output parity error counts in both 16 and 18. An output in a transmit
test mode (output event 9) counts in none of them, and a receive test mode
counts no link loss.

Update schedule
~~~~~~~~~~~~~~~

We update the counters in clk_dec by read-modify-write on one RAM port.
Events collect in small pending registers, and a sweep of 32 two-cycle steps
(64 clk_dec cycles, one slot) visits them in the order below. Between two
visits a per-link counter can collect at most two cells, so its pending
register is 3 bits wide, 6 bits for bytes corrected and 9 bits for code
violations. The two 16-bit halves of each counter sit in two RAMs at the
same address, so a counter is always read and written whole.

.. list-table:: Sweep of one statistics unit
   :header-rows: 1

   * - Step
     - First cycle
     - Second cycle
   * - k = 0 to 18
     - read per-link counter k
     - write it back plus its pending increments
   * - 19
     - read the pair counter of an update whose write a clk_dec reset cut
       off, or else of the pending update
     - write it back plus one, or 1 without the old value in a pair-zeroing
       sweep
   * - 20 to 23
     - host read, when one waits
     - nothing
   * - k = 24 to 31
     - nothing, or in a pair-zeroing sweep write zero to pair word 2k - 16
     - nothing, or in a pair-zeroing sweep write zero to pair word 2k - 15

A slot brings at most one pair update per output, which the strobe after the
decision's own strobe completes (specification, Deferred update). A one-entry
pending register holds its kind and input from that strobe to the first
cycle of step 19, and step 19 writes nothing when none is pending. A strobe
in that same cycle loads the register after the old entry has been taken, so
its update waits for the next sweep, as with the per-link counters. Strobes
of a running timer are 64 clk_dec cycles apart, so the register never has to
hold two updates. From the read of step 19 to its write, a flight register
holds the word being updated, so that the pending register is free for the
next update.

Reads
~~~~~

While clk_dec runs, a host read of either kind is served in the first cycle
of the next of steps 20 to 23, which no update uses. A read that arrives
just after step 23 waits for step 20 of the next sweep, so the answer
follows at most 58 clk_dec cycles after the read reaches the statistics
unit. The read returns the counter as written at its last visit, never a
torn value. A per-link counter lags its events by up to one slot. A pair
counter shows a decision at most about two slots after it was made, one slot
for the fill flag and up to one more for step 19.

While clk_dec is in reset nothing writes the RAMs and the host reads them on
their clk_mgmt port, with address bits 5:0 as the word, and the read
carries the in-reset flag. The two ports never meet on one address: clk_mgmt
reads the second port only while it sees clk_dec in reset, and the
statistics unit writes only after a permission flag, raised in clk_mgmt one
cycle after the last such read, has crossed into clk_dec. The board reset
clears the flag.

Clears
~~~~~~

A per-link clear (index 31) runs as one full sweep, starting at the next
step 0 after the request. Each per-link counter restarts from the increments
taken at its own step, so an event is either counted after the clear or not
at all. The write completes when the sweep has passed counter 18. The pair
counters are not touched.

A pair clear (offset 0x3F) also waits for the next step 0 and makes that
sweep a pair-zeroing sweep. Its step 19 writes the pending pair update
without reading the old word, so a pending update leaves its word at 1.
Steps 24 to 31 then write zero to the other 15 words, or to all 16 when
step 19 wrote nothing. An update taken at step 19 of the zeroing sweep or
later is counted after the clear, and one taken earlier is zeroed with the
rest, so an update is counted after the clear or not at all. The write
completes with the last zero of step 31, at most 128 clk_dec cycles after
the request reached the statistics unit. The per-link counters are not
touched.

Both clears are refused with the error flag while clk_dec is in reset.

After a board reset every statistics unit runs both clears. The unit's first
sweep starts when it may first write, and the clears run in its second
sweep, 64 clk_dec cycles later. Block RAM keeps its contents through the
reset, so until that sweep has written its last zero every counter read
returns 0, whether it is served in a host step or on the clk_mgmt port
while clk_dec is in reset. A clk_dec reset before the sweep has finished
leaves the board clear pending, and the sweep runs again after the
release.

Pair updates at a clk_dec reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pending register and the flight register are cleared only by the board
reset. A pair update is complete at the clk_dec edge that ends the cycle of
its strobe, and a clk_dec reset asserted after that edge and before the
update's write keeps it. The first sweep after the release writes it, once:

* step 19 writes the update in flight, if the reset came between the read
  and the write of step 19, or else the pending update;
* when step 19 wrote the update in flight and another one is pending (its
  strobe came in the read cycle of step 19 and the reset in the write
  cycle), step 24 reads and writes the pending one. Step 24 does this only
  in a sweep that zeroes nothing, which the first sweep after a release
  always is.

A reset asserted in the cycle of the strobe drops the update with its
decision. A decision still waiting for the strobe that completes it is
always lost (specification, Deferred update).

Nothing new can reach the pending register before these writes. The reset
clears the strobe gap count and the decision, so the first update after the
release is completed by the second strobe after it, at the edge 66 clk_dec
cycles after the release at the earliest. Counter writes are allowed again
at most 11 clk_dec cycles after the release: two or three clk_mgmt edges
until clk_mgmt sees the release, one to raise the permission flag and two or
three clk_dec edges to synchronize it (160 ns and 60 ns). Step 19 of the
first sweep is therefore read by cycle 50 and step 24 by cycle 60.

A pair read while clk_dec is in reset returns the word without the kept
update. A read served in steps 20 to 23 of the first sweep includes an
update written at step 19 but not one left to step 24. A pair clear decided
after the release zeroes the kept update like any other counted update,
because its zeroing sweep is the second sweep at the earliest, and the
first has written the update. A board reset clears both registers, and the
board clear zeroes every word.

The reset is asserted asynchronously. If it meets the clk_dec edge that
completes, reads or writes an update within the flops' setup and hold
window, that update may be counted once, twice or not at all, or in another
word of the same output, just as a per-link counter write cut by the reset
may be corrupted.

Events that happen while clk_dec is in reset are not counted. Link losses
come from clk_sym pulses, which toggle a flop that clk_dec synchronizes, so
no loss is missed or counted twice while both domains run.

Errored-cell capture
--------------------

Each link keeps a ring of the last 16 cells that had at least one corrected
byte or were uncorrectable. For each cell the ring holds the raw received
words (decoder output XOR error pattern), the error pattern and a metadata
word. Cells are taken only while clk_dec runs.

.. list-table:: Capture window, 0x4xxxxx
   :header-rows: 1

   * - Address bits
     - Content
   * - 19:17, 15:13
     - zero
   * - 16
     - 0 ring, 1 capture count
   * - 12:10
     - link
   * - 9:6
     - ring entry (ring only, zero for the count)
   * - 5:0
     - word (ring only, zero for the count)

.. list-table:: Capture data
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0 to 62
     - 15:0
     - raw codeword word, cell word 1 + word
   * - 0 to 62
     - 31:16
     - error pattern of that word
   * - 63
     - 15:0
     - sequence number of the cell in the entry
   * - 63
     - 19:16
     - bytes corrected
   * - 63
     - 20, 21, 22
     - FEC good, header good, comma missing
   * - 63
     - 29:23
     - code violations over the 128 symbols of the cell, commas included
   * - count
     - 15:0
     - number of captures started, modulo 2^16

Capture s goes into entry s mod 16 and its word 63 is written after word 62,
so an entry whose word 63 holds s is complete. To read capture s the host:

#. reads the count N1 and picks s with N1 - 16 <= s < N1;
#. reads word 63 of entry s mod 16 and stops if its sequence number is not s;
#. reads the words it wants;
#. reads the count again as N2. The words are valid if N2 <= s + 16.

While clk_dec runs, a ring read waits for a cycle in which no cell word is
written. The capture count and the ring survive clk_dec resets and counter
clears. A cell that is still being captured when clk_dec is reset keeps the
old word 63 and fails step 2.

The board reset sets the count to 0 and marks every entry unwritten. Words 0
to 62 keep their contents, because the ring is block RAM. Word 63 of an
unwritten entry e reads 0x0000FFFF - e (0x0000FFFF for entry 0, 0x0000FFF0
for entry 15) from the reset on, also on the clk_mgmt port while clk_dec is
held, until a capture writes it. The low four bits of that sequence number
never equal e, so step 2 fails for every s, and no capture from before the
board reset passes the procedure. Note that the count restarts, so a
procedure that spans a board reset can pass with a newer cell, and the host
starts it again after one.

Lane diagnostics
----------------

Each link has a mode register and two lane control registers in clk_mgmt,
and the receivers answer a lane window in clk_sym. The specification's Lane
diagnostics and test modes section gives the modes, the patterns, the
checker and the host's eye scan. The mode and lane control registers are
cleared only by the board reset and keep their values through a soft reset,
a domain reset and a reference outage. Writes to them are accepted whatever
the state of the fabric, and they reach clk_sym through the continuous copy
that the specification describes.

.. list-table:: LINK_MODE n, 0x000040 + n
   :header-rows: 1

   * - Bits
     - Content
   * - 1:0
     - receive mode: 0 normal, 1 PRBS check, 2 hold
   * - 2
     - receive pattern: 0 PRBS-7, 1 PRBS-31
   * - 3
     - receive invert
   * - 5:4
     - transmit mode: 0 normal, 1 PRBS send, 2 loopback
   * - 6
     - transmit pattern: 0 PRBS-7, 1 PRBS-31
   * - 7
     - transmit invert
   * - 31:8
     - zero, ignored on a write

A write with mode 3 in either field is refused with the error flag and
changes nothing, also in the other fields.

.. list-table:: LANE_CONTROL n,l, 0x000050 + 2n + l
   :header-rows: 1

   * - Bits
     - Write
     - Read
   * - 6:0
     - host tap of receive lane l of link n
     - host tap last written
   * - 7
     - override, the lane takes the host tap while training is suspended
     - override
   * - 8
     - 1 clears the lane's counts
     - 0
   * - 9
     - 1 inserts one bit error on transmit lane l of output n
     - 0
   * - 16
     - ignored
     - clear toggle, flipped by every clear written
   * - 17
     - ignored
     - insert toggle, flipped by every insert written

Every write loads bits 7:0, so a write that only clears or inserts must
carry the lane's host tap and override as read back. Word 3 of the lane
window echoes both toggles once the clk_sym side has taken them. Bits 6:0
read back the host tap, and word 5 of the lane window shows the tap that the
lane's line is using.

.. list-table:: Lane window, 0x5xxxxx
   :header-rows: 1

   * - Address bits
     - Content
   * - 19:7
     - zero
   * - 6:4
     - link n
   * - 3
     - lane l
   * - 2:0
     - word

Word w of lane l of link n is at ``0x500000 | n << 4 | l << 3 | w``. For
example, word 3 of lane 1 of link 5 is at 0x50005B. The window is read only
and a write is refused with the error flag.

.. list-table:: Lane window words
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 31:0
     - error count. The read captures the lane's three counts, its locked
       bit and its clear echo for words 1 to 3, in one capture that both
       lanes of the link share.
   * - 1
     - 31:0
     - compared bits, bits 31:0 (captured)
   * - 2
     - 15:0
     - compared bits, bits 47:32 (captured)
   * - 3
     - 15:0
     - lock losses (captured)
   * - 3
     - 28
     - insert echo of transmit lane l, the insert toggle last carried out
       (live)
   * - 3
     - 29
     - checker locked (captured)
   * - 3
     - 30
     - clear echo, the clear toggle last carried out (captured)
   * - 4
     - 6:0, 14:8, 22:16
     - trained eye: first tap, last tap and chosen tap of the confirmed run
       that last placed the lane
   * - 4
     - 31
     - trained eye valid, the lane has been placed since the last clk_sym
       reset
   * - 5
     - 6:0
     - tap of the lane's DELAYF line, kept through every reset but the
       board reset. A lane that sweeps after a clk_link reset or a
       reference outage is reloaded to 0 by the sweep's first command.
   * - 5
     - 8
     - no tap command open, and the last one has settled
   * - 5
     - 10:9
     - receive mode in force at the receiver
   * - 5
     - 12:11
     - transmit mode written for the output, as copied to the link
   * - 5
     - 13
     - training suspended
   * - 5
     - 31
     - the link's copy of the modes is valid
   * - 6, 7
     - 31:0
     - zero

Every other bit reads 0. The counts stop at all ones and are cleared
together by a clear of the lane or by the clk_sym reset. A read of word 0 of
either lane of a link replaces the link's capture, so the host reads words 1
to 3 of a lane before it reads word 0 of the other lane. The specification's
Lane diagnostics and test modes section gives word 5 bits 6:0 around every
reset.

A window read crosses into clk_sym through a toggle handshake, as a TIMER
or OFFSET read does. The clk_sym side asks the link's receiver for the word,
takes the answer 4 clk_sym cycles later and flips its reply toggle, so the
read completes well inside the 2.5 µs before the data latch. While clk_sym
is in reset a read completes at once with the error and in-reset flags and
0xDEAD0BAD, also a read already waiting when the reset begins. The clk_sym
side never answers such a read late, and the next read waits until both
toggles agree and clk_sym has settled.

In a receive test mode LINK_STATUS n reads the link unframed and not live,
with bit 17 set. Bits 19:18 show the transmit mode in force, 3 for an
output held quiet until the first copy after a clk_sym reset. Bits 17 to 19
come from the clk_sym snapshot and read 0 while clk_sym is in reset. STATUS
bit 10 shows what is written, not what is in force.

Alarms
------

ALARM bits are sticky and are set by the events below. Writing 1 clears a
bit, and an event in the same cycle as the clear wins.

.. list-table:: ALARM
   :header-rows: 1

   * - Bit
     - Set by
   * - 0
     - the reference monitor declaring the reference lost
   * - 1
     - either PLL losing lock
   * - 2
     - a receiver declaring its link lost
   * - 3
     - a calendar parity error
   * - 4
     - an uncorrectable cell on any link
   * - 5
     - a committed flip (active page changed)

.. list-table:: Alarm outputs
   :header-rows: 1

   * - Output
     - Low while
   * - alarm_n
     - any ALARM bit is set whose ALARM_MASK bit is 0
   * - ref_alarm_n
     - the reference is lost (live level, not masked)
   * - link_alarm_n
     - ALARM bit 2 is set and not masked

The reference monitor divides the reference pin by 16 and samples the divided
clock in clk_mgmt. The divided clock changes every 80 ns, so it can never
show one value for 8 samples while the reference runs. The reference is lost
when it has not changed for 8 clk_mgmt cycles (320 ns). PLL lock is not used
for this, because a PLL without input can keep running.

Entering or leaving a receive test mode raises no alarm and counts no link
loss, because the receiver leaves framing without a loss pulse after the
cell it is delivering. While the mode is in force the receiver decodes
nothing, so the link sets neither bit 2 nor bit 4. A receiver in normal mode
raises bit 2 on a loss as usual, also while its output is in loopback or
PRBS send. This happens when the far end starts its pattern in loopback with
the receiver left normal.

Resets and restart
------------------

The board reset asserts every reset at once, including the page state. A lost
reference, an unlocked PLL or a DOMAIN_RST bit asserts the fabric resets
asynchronously. Each reset is released through a two-flop synchronizer
clocked by its own domain, and a hold is kept until clk_mgmt has seen its
domain in reset, so even a short reset is visible to the handshakes.

The restart needs no host command. When the reference is present and both
PLLs have been locked without a break for LOCK_HOLD clk_mgmt cycles (2^15,
1.31 ms), the domains are released in the order below. The ECLKSYNCB stop and
the CLKDIVF reset are both held through the outage.

.. list-table:: Restart sequence, clk_mgmt cycles after the lock hold
   :header-rows: 1

   * - Cycle
     - Step
   * - 0 to 7
     - ECLKSYNCB stopped, CLKDIVF reset pulse with the PLL running
   * - 8
     - CLKDIVF reset released, edge clock still stopped
   * - 16
     - ECLKSYNCB stop released, edge clocks and clk_link start
   * - 24
     - both link domain holds released
   * - about 27
     - both link domains seen out of reset, clk_sym and clk_dec holds released

The clock and reset plan gives the clock resources and the reset order in
full. This is the order that the ECP5 DDR PHY of LiteDRAM
(``ECP5DDRPHYInit``) uses: stop the edge clock, reset the dividers and
release them, then restart the edge clock. Its steps are 8 cycles of a
slower clock apart. Here a step is 8 clk_mgmt cycles (320 ns, 80 edge-clock
cycles). Any new loss returns the
sequence to the start. A link held by DOMAIN_RST does not delay clk_sym and
clk_dec.

Register accesses into clk_dec
------------------------------

Counter and capture accesses cross into clk_dec through a toggle handshake
with two-flop synchronizers and one request in flight. While clk_mgmt sees
clk_dec in reset, reads are served on the clk_mgmt RAM port and counter
clears of either kind complete at once with the error flag. An access in
flight when the reset begins completes at once with the error flag and
0xDEAD0BAD. In the second clk_dec cycle after its reset the clk_dec side
copies the request level into its answer toggle, and clk_mgmt sends nothing
new until the two levels agree, so the access in flight is neither run late
nor answered. A soft reset keeps the request toggle and waits the same way.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource, and says so where the order is free. The armed state that the
register target checks is its own view, ``requested_page`` against its
two-flop copy of ``active_page``, which is also what FLIP bit 16 reads.

.. list-table:: Outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - shadow write and commit
     - shadow writes are refused while a flip is armed, and a commit happens only while one is armed, so they never meet
   * - shadow write and the clk_sym calendar read
     - never meet on one entry. The host writes only the shadow page and clk_sym reads only the active page. After a commit the new shadow page is writable only once clk_mgmt sees the commit, 2 to 3 clk_mgmt cycles later, and clk_sym last read that page 127 clk_sym cycles before the commit.
   * - page window read of the entry that clk_sym reads
     - both ports read the stored entry, order free
   * - page window read while clk_sym is in reset
     - served, the calendar host port runs on clk_mgmt
   * - shadow window read while a flip is armed or clk_sym is in reset
     - refused like a shadow write, read value 0xDEAD0BAD
   * - arm and commit
     - an arm while armed is refused. An accepted arm can commit only after clk_sym has seen it.
   * - arm in the cycles after a commit
     - refused with the error flag until clk_mgmt sees the commit, 2 to 3 clk_mgmt cycles. An arm written after a FLIP read with bit 16 clear is accepted.
   * - FLIP read during a commit
     - returns the old or the new page state, never a mix. Bits 7:0, 15:8, 16 and 17 all follow one synchronized bit.
   * - FLIP write with bit 8 clear
     - completes without the error flag and changes nothing, also while armed or while clk_sym is in reset
   * - per-link counter read and update
     - the read uses a step with no write. It returns the counter as of its last visit, never a torn value.
   * - per-link clear and update
     - order free within the slot of the clear. Each counter restarts at the increments taken at its step.
   * - pair read and pair update
     - the read uses a host step, which follows step 19 of the same sweep on the same port, so it never meets the write. It returns the word as written at the last pair step, never a torn value.
   * - pair clear and pair update, also in the slot of the clear
     - an update taken at step 19 of the zeroing sweep or later is written as 1 without a read and skipped by the zeros. One taken at an earlier step 19 is zeroed with the rest. An update is therefore counted after the clear or not at all, and where its strobe falls in the sweep decides which.
   * - pair clear and per-link clear
     - never meet, one access at a time, and neither touches the other's words. Only a board reset runs both, in one sweep.
   * - any counter read and any clear
     - never meet, one access at a time. A pair clear holds the port until its step 31, so only the board-reset sweep can meet a host read, and that read returns 0.
   * - board reset with counts held
     - the second sweep after clk_dec may first write clears the per-link counters and zeroes all 16 pair words of every output. Until it has finished, every counter read returns 0, with the in-reset flag while clk_dec is in reset. A clk_dec reset before it has finished leaves it pending.
   * - pair read while clk_dec is in reset
     - served on the clk_mgmt port with the in-reset flag. It returns the word as last written, or 0 while a board clear is pending. A pair update kept through the reset is not yet in it.
   * - pair clear while clk_dec is in reset
     - refused with the error and in-reset flags and 0xDEAD0BAD. Nothing is cleared.
   * - clk_dec reset between the strobe that completes a pair update and its write
     - the update is kept and written once by step 19, or step 24, of the first sweep after the release. A reset in the cycle of that strobe drops it with its decision.
   * - pair clear after a clk_dec release and a kept pair update
     - the first sweep writes the update and the clear's zeroing sweep, the second at the earliest, zeroes it
   * - board reset and a kept pair update
     - the board reset clears the update and the board clear zeroes its word, so it is never counted
   * - clk_sym reset, acquisition or clk_dec reset between a pair decision and the strobe that completes it
     - the decision is dropped and counts in no pair counter. Counter 15 of the output has already counted a forwarded cell. The next strobe is not 64 clk_dec cycles later, or carries code 8, or clk_dec has cleared the decision.
   * - ring read and capture write
     - the read waits for a free cycle. The host procedure detects an overwritten entry.
   * - board reset with captures held
     - the count reads 0 and every entry reads its unwritten word 63 at once, with the in-reset flag while clk_dec is held. No entry passes step 2 until a capture after the reset has written it.
   * - clk_mgmt port read and clk_dec write
     - never meet (permission flag)
   * - access decided while clk_mgmt sees clk_dec in reset
     - read served on the clk_mgmt port with the in-reset flag, clear of either kind refused with the error and in-reset flags
   * - access in flight when clk_dec enters reset
     - completes at once with the error and in-reset flags. A clear may have run in part, and a pair clear may have zeroed some of its 16 words, so the host repeats it. Nothing is run after the reset.
   * - counter access in the first clk_mgmt cycle after a reset
     - after the clk_dec reset it goes through the handshake. A read is served in steps 20 to 23 of the unit's first sweep, as of the counter's last visit, and a pair clear runs in the second sweep. After the board reset clk_dec is still held for the lock hold, so a read is served on the clk_mgmt port and returns 0, and a clear is refused. After a clk_sym, link domain or soft reset, counter accesses are served as usual.
   * - status read as clk_sym enters reset
     - can return a snapshot taken in the first clk_sym cycle of the reset. The copy reads 0 at most three clk_mgmt cycles later.
   * - access to a core register while clk_sym is in reset
     - FLIP reads and page window reads are served. An arm, a shadow access and a TIMER or OFFSET read are refused at once with the error and in-reset flags.
   * - TIMER or OFFSET read in flight when clk_sym enters reset
     - completes at once with the error and in-reset flags. The clk_sym side never answers it late, and the next query waits until both toggles agree.
   * - access while a link domain is in reset
     - served. STATUS bit 3 or 4 is set, and that side's links read unframed and not live once the clk_sym snapshot is renewed.
   * - capture count read while a capture starts
     - order free, returns the count before or after it. The host procedure's second count read catches an entry overwritten in between.
   * - DOMAIN_RST write with bit 4 set
     - bits 3:0 are loaded from the same word before the soft reset begins, so the word must carry the holds to keep
   * - soft reset and an access in flight
     - cannot happen, the soft reset is itself an access and has completed. A statistics request left over drains without an answer.
   * - transfer started during a soft or board reset
     - ignored until CS_N has been high
   * - copy start while a flip is armed, while clk_sym is in reset, during a copy, or while the pages are unknown
     - refused with the error flag, and with the in-reset flag while clk_sym is in reset. Nothing starts.
   * - arm, shadow or packed window access, or page window read during a copy
     - refused with the error flag and 0xDEAD0BAD
   * - copy and commit
     - never meet. A copy is refused while a flip is armed and an arm is refused while a copy runs, so the page select holds still for the whole copy.
   * - copy and the clk_sym calendar read
     - never meet on one RAM port. The copy reads the active page on port A in clk_mgmt while port B reads it in clk_sym, and writes only the shadow page.
   * - clk_sym reset or reference loss during a copy
     - the copy stops in the clk_mgmt cycle in which it sees clk_sym in reset. COPY_STATUS reads bit 0 clear and bit 1 set, with the count and COPY_FIRST of the words copied so far. The shadow page holds the copied slots and its old entries from there on.
   * - soft reset during a copy
     - the copy runs on and completes. COPY_STATUS and COPY_FIRST are kept. LAST_STATUS reads bit 3 set.
   * - board reset during a copy
     - the copy ends. Page 0 is active with whatever it held, COPY_STATUS reads only bit 2 set, and a copy is refused until the first commit. LAST_STATUS reads bit 3 set.
   * - board reset during a burst
     - the port restarts and ignores the rest of the transfer until CS_N has been high. The words completed before the reset are written, the later ones are not. LAST_STATUS reads bit 3 set and nothing else.
   * - soft reset and a burst
     - never meet inside one transfer, because the soft reset is itself a write on the port. A soft reset between the bursts of a page write leaves the words written so far, and LAST_STATUS reads bit 3 set.
   * - clk_sym reset during a burst
     - burst writes to the shadow windows are refused with the error and in-reset flags, and count in LAST_STATUS bit 4 from the first refused word. Burst reads of the page window are served. Burst reads of the shadow windows are refused.
   * - burst word completing while an access is in progress
     - a write word is dropped and counts in LAST_STATUS bits 2 and 5. A read word not fetched by its latch returns 0 and counts in bit 5.
   * - burst read ending on the last word of a window
     - no fetch starts past the window's end, so LAST_STATUS stays clean
   * - burst and a kept read result
     - the burst drops the kept result. Burst words are never kept, and a word fetched ahead but not clocked out counts nowhere.
   * - copy, burst write or burst read in the first clk_mgmt cycle after a reset
     - after the board reset the port ignores the transfer until CS_N has been high, and a copy is then refused because the pages are unknown. After a soft reset the same holds for the port, and a copy or burst after that is served as usual. After a clk_sym reset a copy start, a shadow burst write and a shadow burst read are served from the first cycle in which the management side sees clk_sym out of reset, and a page window burst read is served throughout.
   * - read while another access is in progress
     - not ready, or joins the earlier read of the same address
   * - write while another access is in progress
     - dropped, LAST_STATUS bit 2 set
   * - ALARM clear and a new event in one cycle
     - the bit stays set
   * - DOMAIN_RST release during a restart
     - the domain leaves reset when both the restart sequence and DOMAIN_RST allow it
   * - reference or lock lost during a restart
     - the sequence starts again from the lock hold
   * - LINK_MODE or LANE_CONTROL write while clk_sym is in reset
     - accepted. The modes and host taps are in force from the first copy
       after the release. A clear or an insert written then is not carried
       out, because each link takes that copy as the reference for its
       toggles, and its echo follows the toggle.
   * - LINK_MODE write with mode 3 in either field
     - refused with the error flag, and no field changes
   * - lane window write
     - refused with the error flag
   * - lane window read while clk_sym is in reset
     - completes at once with the error and in-reset flags and 0xDEAD0BAD
   * - lane window read in flight when clk_sym enters reset
     - completes at once with the error and in-reset flags. The clk_sym side
       never answers it late, and the next read waits until both toggles
       agree.
   * - clear and a read of the same lane
     - order free. Word 0 returns the counts from before the clear or after
       it, never a mix, and words 1 to 3 belong to the same capture. A read
       while the clear waits for a tap to settle returns the old counts.
   * - insert while the output is not in PRBS send or loopback
     - dropped, and no bit is inverted. The toggle and its echo still move.
   * - two writes to one register before the next copy
     - the copy takes the register as it is when loaded, so an earlier mode
       or tap may never be in force. Two clears or two inserts of one lane
       with no copy between them flip its toggle back and cancel. While
       clk_sym runs a copy takes at most 150 ns and QSPI writes are more than
       5 µs apart, so this happens only while clk_sym is in reset, where no
       action is carried out anyway.
   * - LINK_MODE write and a STATUS or LINK_STATUS read
     - STATUS bit 10 follows the write at once. LINK_STATUS bits 17 to 19
       follow once the mode is in force and the clk_sym snapshot is renewed.
   * - lane access in the first clk_mgmt cycle after a reset
     - after the board reset LINK_MODE and LANE_CONTROL read 0 and take
       writes, and a window read is refused with the in-reset flag while
       clk_sym is held for the lock hold. After a soft reset, a clk_dec reset
       or a link domain reset every lane access is served as usual. After a
       clk_sym reset the registers are served as usual and a window read is
       served once clk_sym has settled, with zero counts, the eye invalid and,
       until the first copy, word 5 bit 31 clear.

Pins
----

The balls of every pin are in the pin and bank plan, from which the LPF is
generated. The ports of the element are listed below.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Direction
     - I/O standard
     - Function
   * - ``ref_clk``
     - in
     - LVDS, 100 Ω termination
     - 100 MHz shelf reference, C18
   * - ``mgmt_clk``
     - in
     - LVCMOS33
     - 25 MHz management oscillator, B12
   * - ``board_rst_n``
     - in
     - LVCMOS33, pull-up
     - low resets the whole element, C9
   * - ``rx_pad[2n+1:2n]``
     - in
     - LVDS, 100 Ω termination
     - link n, lane 0 in the lower bit, 500 Mb/s each
   * - ``tx_pad[2n+1:2n]``
     - out
     - LVDS
     - output n, lane 0 in the lower bit, 500 Mb/s each, low while its domains are in reset
   * - ``qspi_sclk``, ``qspi_cs_n``
     - in
     - LVCMOS33, pull-up
     - register port clock and select, A12 and A13
   * - ``qspi_io[3:0]``
     - inout
     - LVCMOS33, 8 mA, slow slew, pull-up
     - register port data, B13, C13, D13 and E13
   * - ``alarm_n``, ``ref_alarm_n``, ``link_alarm_n``
     - out
     - LVCMOS33, 8 mA, slow slew
     - alarm outputs (see Alarms), D10, E10 and B9
