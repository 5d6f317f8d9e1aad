emei-ifec block specification
=============================

emei-ifec is the inner-FEC block of a 1.6T optical module DSP. It carries eight
200G PAM4 lanes between the host SerDes column on the west and the line SerDes
column on the east. On transmit, each lane takes 200-bit host words that carry
RS(544,514) symbols, finds the RS codeword boundaries from the alignment
markers, interleaves the symbols over four codewords, adds a BCH(144,136)
single-error-correcting code and precodes the result for a (1+D) channel. On
receive it reverses every step, and uses the receiver's low-confidence flags to
correct two-bit errors that a single-error code alone could not.

The block is built in ASAP7. Setup is signed off at SS (0.63 V, 100 C) and hold
at SS and FF, at 1.125 GHz on the core and line clocks. This describes release
1.2 (see `Changes from earlier releases`_).

Levels
------

Each lane is one hardened partition, ``ifec_lane``, placed eight times. The top
level, ``ifec_top``, holds the eight lanes, the 48 interleaver SRAMs, the
AXI4-Lite register file and the synchronizers for status and counts.

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Planned cells
   * - ``ifec_lane``
     - both directions of one lane
     - 27,000 (see `Size`_)
   * - ``ifec_top``
     - eight lanes, 48 SRAMs, register file, port buffers, synchronizers
     - 11,000

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Source and relation
     - Used by
   * - ``clk_core``
     - ``clk_core``
     - 888.9 ps
     - line TX PLL
     - transmit datapath, line TX words, TX SRAMs
   * - ``clk_cfg``
     - ``clk_cfg``
     - 1777.8 ps
     - clk_core divided by 2, synchronous
     - register file (top only)
   * - ``clk_hrx0`` .. ``clk_hrx7``
     - ``clk_hrx[7:0]``
     - 941.2 ps
     - host CDR, frequency-locked to clk_core x 17/18, phase free
     - host RX words, TX FIFO write side
   * - ``clk_lrx0`` .. ``clk_lrx7``
     - ``clk_lrx[7:0]``
     - 888.8 ps
     - line CDR, 1.125 GHz +/-100 ppm, asynchronous
     - receive datapath, RX SRAMs
   * - ``clk_htx0`` .. ``clk_htx7``
     - ``clk_htx[7:0]``
     - 941.1 ps
     - host TX PLL, frequency-locked to clk_lrx x 17/18, phase free
     - host TX words, RX FIFO read side

Inside a lane the clocks are ``clk_core``, ``clk_hrx``, ``clk_lrx`` and
``clk_htx``. The lane has no clk_cfg.

Two modes are signed off. In ``func`` the clocks are as above and ``scan_en`` is
held at 0 by case analysis. In ``shift`` the chip's 200 MHz test clock drives
every clock port in phase; the constraints keep one clock per port, each with a
5 ns period, and leave ``scan_en`` free with an input delay, so that shift paths
through the clock gates are timed and repaired. The func exceptions on the
crossings stay in shift, because a scan flop ignores D while ``scan_en`` is 1.
Uncertainty is 27 ps for setup and 8 ps for hold in both modes, with 5% OCV.

Data format
-----------

Bit and symbol order
~~~~~~~~~~~~~~~~~~~~

Every 200-bit word, host or line, is sent bit 0 first. A word holds 100 PAM4
symbols, and symbol ``i`` (0 to 99) holds bits ``2i`` and ``2i+1``. Bit ``2i`` is
sent first and is the symbol's most significant bit. A word is also four 50-bit
groups, and group ``g`` holds bits ``50g`` to ``50g+49`` (five 10-bit RS symbols).

Frame and alignment marker
~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame is 136 host words (27,200 bits, five RS(544,514) codewords). The same
bits are 200 BCH messages of 136 bits, which become 200 codewords of 144 bits
and so 144 line words. Every 17 host words make exactly 25 messages and 18
line words, so a 17-word period is the smallest unit in which the gearboxes
return to the same state. A frame is eight periods.

The host stream carries an alignment marker every four frames, in the first
host word of every 544. The marker word is the 200-bit constant

``AM = 0x411027c4d1c386bbc4cd613e30d8f16adf91b7584a2265b1f5``

written with bit 0 as the least significant bit of the hexadecimal number. Its
group 0 is ``AM_GROUP = 0x3584a2265b1f5``. The pattern is random-like; its
group 0 differs from every symbol-shifted 50-bit window of the marker word, or
of the marker next to all-zero or all-one words, in at least 18 bits.

Both SerDes deliver whole PAM4 symbols, but a word may start at any of its 100
symbol offsets. A word aligned at offset ``s`` holds symbols ``s`` to 99 of the
received word followed by symbols 0 to ``s-1`` of the next one.

Transmit lock
~~~~~~~~~~~~~

The transmit lock tests one offset at a time, starting at offset 0 after reset.

* Search: every aligned word is compared with ``AM``, all 200 bits exact. If no
  word matches within 544 words, the offset advances by one symbol (99 wraps to
  0) and the search starts again. A match makes that word the start of a
  marker period and moves to confirm with one good marker.
* Confirm: the word 544 words later is compared. A match counts one more good
  marker. A mismatch returns to search at the same offset. Three good markers
  in a row give lock.
* Locked: the word at every marker position is compared. Four mismatches in a
  row drop the lock, and the search starts again at the same offset. Any
  match clears the count.

The first valid word is the marker word whose match gives lock. From then on
every word read from the FIFO while locked is valid, and words are numbered
from it (word 0 is that marker word). A lock drop, a flush of the TX FIFO, a
core reset or a low ``tx_enable`` ends the valid stream; the search then starts
again at the same offset.

While there is no valid stream the line carries filler, as described under
`Line filler`_.

The lock compares every word that the FIFO's read side takes, including the
extra words of a fill trim (see `Fill trim after a start`_). At every marker
match in search and confirm, the read schedule is set so that the marker word
holds position 0 of its 18-cycle period, and a locked marker word therefore
always does. The match is seen in the cycle after the marker word is taken, and
that cycle normally takes word 1. When it is the schedule's idle cycle and no
trim takes a word in it, the lock takes effect one cycle later, in the cycle
that takes word 1, so ``tx_lock`` rises one cycle later and the valid stream
keeps the cadence of `Stream switch`_.

Interleaver
~~~~~~~~~~~

The interleaver has four branches of 50-bit groups. Group ``g`` of valid word
``n`` goes to branch ``g``, whose delay is ``D = 0, 42, 84, 126`` words for
``g = 0, 1, 2, 3``. Output word ``n`` holds, in group ``g``, group ``g`` of valid
word ``n - D[g]``. Here ``n`` counts valid words since the last core reset,
across every lock, not from each lock. Where ``n - D[g]`` is below zero, that
is before D valid words have passed since that reset, the group is all zeros.
A branch's pointers advance only on a valid word, and its stored words
survive a lock drop; only a core reset empties it. After a relock the delayed
branches therefore still return groups from the previous valid stream until
they have been written with D new words.

Each delayed branch of a lane is one two-port SRAM at the top level: a
``fakeregfile_64x64`` for D = 42 and a ``fakeregfile_128x64`` for D = 84 and
126. A branch of delay D uses D + 1 entries, written at ``n mod (D+1)`` and read
at ``(n - D) mod (D+1)``, so a read and a write never meet on one entry. Entry
bits 50 to 63 are written as zeros and never read.

BCH code
~~~~~~~~

The valid interleaved words form a bit stream, bit 0 of word 0 first. Each run
of 136 bits is one message; message 0 starts at bit 0 of word 0, so message
boundaries come back to a word boundary every 17 words. Each message becomes a
144-bit codeword: the 136 message bits in stream order, then 8 parity bits.

Stream bit ``i`` of a codeword (0 to 143) is the coefficient of ``x^(143-i)`` in
the codeword polynomial. The generator is the primitive polynomial
``g(x) = x^8 + x^4 + x^3 + x^2 + 1`` (0x11D), and a codeword is a multiple of
g(x): parity bit ``136+k`` is the coefficient of ``x^(7-k)`` in
``m(x) x^8 mod g(x)``.

The parity-check matrix has one 8-bit column for each stream bit,
``h(i) = x^(143-i) mod g(x)``, with bit ``b`` of the column the coefficient of
``x^b``. Some values, as hexadecimal: ``h(0) = 0x54``, ``h(1) = 0x2a``,
``h(135) = 0x1d``, ``h(136) = 0x80``, ``h(143) = 0x01``. The syndrome of a
received codeword ``r`` is the XOR of ``h(i)`` over every ``i`` with ``r(i) = 1``.
A non-zero syndrome ``s`` equals ``x^e mod g(x)`` for exactly one ``e`` in 0 to
254. It names position ``143 - e``, which is valid when ``e <= 143``.

Line stream, Gray map and precoder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The codewords, in order, form the line bit stream, which is cut into 200-bit
line words. Codeword 0 of each frame starts at bit 0 of line word 0 of the
frame, and line word 0 of the frame of the first valid word is line word 0 of
the valid line stream. Bits 0 to 49 of the first line word of every fourth
frame therefore hold ``AM_GROUP``, the marker's undelayed group.

Each symbol's two bits (MSB first) are Gray mapped to a level: 00 to 0, 01 to
1, 11 to 2, 10 to 3. The precoder then sends ``p(k) = (L(k) - p(k-1)) mod 4``
for level ``L(k)``, over the continuous symbol stream across words, with
``p(-1) = 0`` after a core reset. The precoder is never restarted otherwise, so
it runs on unchanged over every switch between filler and the valid stream. On
``ltx_data`` symbol ``i`` is the binary level ``ltx_data[2i+1:2i]``.

Line filler
~~~~~~~~~~~

Whenever there is no valid stream, that is after a core reset, while the lock
searches or confirms, after a lock drop or a TX FIFO flush and while
``tx_enable`` is low, the transmit gearbox takes PRBS31 filler words in place of
valid words. The filler enters behind the interleaver. It is cut into messages,
encoded, cut into line words and precoded exactly like valid words, but it
carries no marker, so a far end never locks to it. We need it because zero
words would encode to zero codewords, and the precoder would then hold one PAM4
level and leave the far-end CDR without transitions.

The generator is a 31-bit register ``G`` for x^31 + x^28 + 1. Each step forms
the bit ``b = G[30] XOR G[27]`` and shifts it in, ``G = {G[29:0], b}``. Filler
bit ``n`` of a segment is the bit of step ``n``, and bit ``i`` of filler word
``k`` is filler bit ``200k + i``, so bit 0 of a word is its first PRBS bit. ``G``
is set to all ones at the start of every filler segment, so every segment is
the same sequence. Its first three words, as hexadecimal with bit 0 as the
least significant bit, are:

.. list-table::
   :header-rows: 1

   * - Filler word
     - Value
   * - 0
     - ``0x7003f03f00070070000fff00001c7000003f00000070000000``
   * - 1
     - ``0x3f70070f8f000fe370001c4f00003f70000070ffffff01c71c``
   * - 2
     - ``0x6c700fff3f001c7070003f00ffff8ffe38e371c4ec4f03f7``

The generator advances 200 steps for each filler word that the gearbox takes
and at no other time, so the sequence of filler words does not depend on the
cadence at which the gearbox takes them.

Stream switch
~~~~~~~~~~~~~

The transmit gearbox carries one stream at a time, either a filler segment or
the valid stream, and every switch restarts it in a restart cycle ``r``. The
bits of the old stream that are still in the gearboxes are dropped, and the
new stream's word 0 starts at bit 0 of its message 0, whose codeword starts at
bit 0 of the new stream's line word 0. Every stream enters the gearbox on the
same cadence: word ``k`` in cycle ``r + 1 + k + (k div 17)``, so 17 words in a
row and then one idle cycle. For the valid stream that is the TX FIFO's read
schedule. The cycles are clk_core cycles and the restart cycle follows from the
``tx_lock`` output:

.. list-table::
   :header-rows: 1

   * - Switch
     - Restart cycle ``r``
   * - core reset, to filler
     - the first cycle after the reset ends
   * - filler to the valid stream
     - the first cycle in which ``tx_lock`` is high, so the marker word that
       gave lock is valid word 0
   * - valid stream to filler
     - the cycle after the first cycle in which ``tx_lock`` is low

On ``ltx_data`` the new stream's line word ``j`` is sent in cycle ``r + 6 + j``
for as long as the stream lasts. The old stream's line words run up to cycle
``r + 3``, and cycles ``r + 4`` and ``r + 5`` carry idle words. An idle word
has all its 100 symbols at Gray level 1 (bits ``2i`` clear and ``2i+1`` set,
``0xaaaa...aaaa``), and the line gearbox sends one in every cycle in which it
holds fewer than 200 bits of the current stream, which after a switch happens
only in those two cycles. Through the precoder an idle word alternates between
two adjacent levels, so it keeps transitions on the line too.

``ltx_data`` is zero while the core is in reset and in the first cycle ``r``
after it, as the precoder's reset value. Cycles ``r + 1`` to ``r + 5`` then
carry idle words precoded from ``p(-1) = 0``, and filler line word 0 follows
in cycle ``r + 6``.

For example, when a FIFO flush drops the lock and ``tx_lock`` is first low in
cycle 1000, the filler restarts in cycle 1001. The last line words of the valid
stream leave in cycles up to 1004, idle words in 1005 and 1006, and filler line
word 0 in 1007.

Receive decode and flags
~~~~~~~~~~~~~~~~~~~~~~~~

Line RX words carry levels in the same layout, ``lrx_data[2i+1:2i]`` for symbol
``i``, and ``lrx_flag[i]`` marks symbol ``i`` as low-confidence. The (1+D) decoder
forms ``L(k) = (y(k) + y(k-1)) mod 4`` over the received symbol stream, in
arrival order and before alignment, with ``y(-1) = 0`` after an lrx reset, and
Gray demaps ``L(k)`` to two bits. Decoded symbol ``k`` is low-confidence when
received symbol ``k`` or ``k-1`` is flagged, and both its bits are then flagged.

A received symbol one level off, which is the usual PAM4 error, therefore
gives one bit error in each of two adjacent decoded symbols, and all four bits
of those two symbols are flagged (the error pair of the reference document on
precoding and inner-FEC error profiles, section "Precoding: error patterns
with and without skip level errors").

Receive lock
~~~~~~~~~~~~

The receive lock works like the transmit lock on the decoded, aligned line
words, with a marker period of 576 line words. It compares bits 0 to 49 of the
aligned word with ``AM_GROUP`` and counts a match when at most 3 bits differ.
The first valid line word is the marker word whose match gives lock, and it is
line word 0 of a frame. The decoded flags are shifted with their data.

Decoder
~~~~~~~

Each codeword is decoded with its 144 bit flags as follows.

1. Syndrome ``s`` = 0: the codeword passes unchanged, and is counted as clean.
2. ``s`` names a valid position ``j``, and bit ``j`` is flagged or no bit of the
   codeword is flagged: bit ``j`` is flipped, and the codeword is counted as
   corrected.
3. Otherwise (``s`` names no valid position, or names an unflagged bit while
   other bits are flagged) the first ``FLAG_CANDIDATES`` flagged bits in stream
   order (lowest index first) are the candidates. For candidate ``c``, the
   retry syndrome is ``s XOR h(c)``. The retry is accepted when that syndrome
   names a valid position ``j`` that is flagged and is not ``c``. The first
   accepted candidate in flag order wins: bits ``c`` and ``j`` are flipped, and
   the codeword is counted as corrected.
4. With no accepted candidate the codeword passes unchanged and is counted as
   uncorrectable.

All candidates are tried in parallel. The acceptance rule matters because a
retry can name an unflagged bit. With errors at bits 1 and 3 and bits 0 to 3
flagged, the syndrome names no position, and the retry that flips bit 2 names
bit 60; accepting it would leave three wrong bits counted as corrected.

Step 2 looks at the flags because two errors in adjacent symbols often give a
syndrome that names a third, valid position. Errors at bits 95 and 97 name bit
47, for example. Taken alone, that step would flip bit 47 in 208 of the 284
one-level error pairs of adjacent flagged symbols. With the flag test, every
such pair reaches the retries and is corrected exactly. A single error on an
unflagged bit is still corrected when nothing else in the codeword is flagged.

``FLAG_CANDIDATES`` is a parameter of the lane's package, between 2 and 6. It
is never overridden at the top. Its value is set in `Size`_.

Decoders, parity strip and deinterleaver
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has two decoders. A cycle carries 0, 1 or 2 codewords, 25 in every
18 line words, so the decoders run at 25/36 = 69.4% occupancy. The first
codeword of a cycle goes to decoder 0 and the second to decoder 1. The parity
bits are stripped, the messages are joined into 200-bit words, and the
deinterleaver delays group ``g`` by ``126 - D[g]`` words (126, 84, 42, 0), so each
group sees 126 words in all. Words are numbered as on transmit but from the
last clk_lrx reset, across every lock, so a group is all zeros only until as
many valid words as its delay have passed since that reset. The resulting host
words go to the host through the RX FIFO with ``htx_valid`` high.

Counts
~~~~~~

Each decoder keeps two 4-bit Gray counts, of corrected and of uncorrectable
codewords. Each advances by at most one step a cycle and wraps. The top
samples them in the clk_cfg domain and accumulates them into 32-bit counters
per lane: the corrected counter holds the sum over both decoders, and so does
the uncorrectable counter. Clean codewords are not counted.

Lock status and lock loss
~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane's ``tx_lock`` and ``rx_lock`` pass a two-flop synchronizer on clk_cfg
in the channel above the lane, and the synchronized bits are ``LOCK_STATUS``.
The register file also keeps the previous synchronized value of each bit, and a
bit that was high and is now low is a fall. Each fall sets the lane's sticky
bit of ``LOCK_LOST`` at the end of that cycle, so a read sees it from the next
cycle on. Software clears a bit with a W1C. When a fall and a clear of the same
bit meet in one cycle, the fall wins, because a lock loss that software has not
yet read must not be lost. The synchronizers and the previous values are reset
by ``rst_cfg_n``, so a clk_cfg reset makes no fall at either edge.

FIFOs
-----

Each direction has one asynchronous FIFO of 12 entries of 200 bits. Each
pointer counts 24 states in a cyclic Gray code, two states per entry, so that
a full and an empty FIFO differ. The code is the 5-bit reflected Gray code of
the values 4 to 27: it steps one bit at a time, also from 27 back to 4.

* TX FIFO: the entries are the host RX port registers, written on ``clk_hrx``
  when ``hrx_valid`` is high. The read side on clk_core takes a word on 17 of
  every 18 cycles, so that each stage pulls from the one before and the line
  carries one word every cycle. Only a fill trim takes a word in the idle
  cycle as well.
* RX FIFO: the deinterleaver's read data is written straight into the entries
  on clk_lrx, on 17 of every 18 cycles while receive is locked. The read side
  on clk_htx reads on every cycle once started, and its read register is the
  host TX port register.

The pointers cross through two-flop synchronizers, each bit bounded by a
``set_max_delay`` of 700 ps, below the faster clock's period.

The read side starts after the synchronized write pointer shows at least
``START_FILL = 3`` words, and then reads on its schedule without waiting again.
From then on a word waits a fixed time from write to read, which depends on
the phase of the two clocks at the start. The FIFO unit test (``make
fifo-unit``), with every pointer bit delayed by 0 to 700 ps and the phase
wandering by up to one cycle, measures from the write edge of a word to the
read edge that takes it 3.3 to 7.7 read cycles on TX and 3.2 to 7.8 clk_htx
cycles on RX, and the read side never sees fewer than one word. An earlier
version of that test underflowed in 5 of 30 runs with a start fill of 2; the
present one underflows only with a start fill of 1, so 3 keeps a word of margin
over the least value that held. On the write side at most 10 of the 12 entries
are seen occupied.

A write that finds the FIFO full, as seen through the synchronized read
pointer, is an overflow; a read that finds it empty is an underflow. Either is
an error: the word is not written or not read, the side that saw it toggles
its error output, and the FIFO flushes as described below.

Flush and reset of a FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~

Each side keeps a ready flag, low while its domain is in reset and for 16 of
its own cycles after it sees an error. The flag crosses to the other side
through a two-flop synchronizer. A side runs only while its own flag and the
other side's synchronized flag are both high; otherwise its pointer is held at
the zero state, and the write side accepts no word and the read side reads
none. A FIFO therefore accepts no word until both sides are out of reset and
each has seen the other's reset end, and a reset or an error on either side
flushes both. After a flush the read side waits for ``START_FILL`` again, and
the fill is then trimmed as described below.

While the TX FIFO is not running the transmit lock is dropped. While the RX
FIFO is not running, ``htx_valid`` is low.

Words that the deinterleaver still delivers after the receive lock falls are
written as usual. If they leave the fill below ``START_FILL`` and the read side
has not started, they would wait for the next lock and leave ahead of its word
0, so the write side flushes them: when the receive lock is low, 16 clk_lrx
cycles have passed without an arriving word, the write side holds words, and
it has not seen the read pointer move, it drops its ready flag for 16 cycles as
after an error, but without toggling its error output. A fill of
``START_FILL`` words starts the read side and shows its pointer moving within
about 11 clk_lrx cycles, so a lock whose words reach ``START_FILL`` starts the
read side, also after it has ended, and then runs dry and underflows as
described above.

Fill trim after a start
~~~~~~~~~~~~~~~~~~~~~~~

A FIFO that starts during a step in which its writing clock runs fast, or its
reading clock slow, holds more words when the step ends than a start with
locked clocks would leave, and with locked clocks it would keep them for good;
a step the other way leaves fewer words and can cause one more underflow after
it. Each FIFO therefore trims its fill in a fixed window after every start,
whatever the lock state. A flush has already broken the stream, so a word dropped in the
window costs nothing.

The fill swings by a word or two over the 18-cycle schedule, so the trim judges
its lowest point. A period runs from one idle cycle up to the cycle before the
next, where an idle cycle is the read schedule's idle cycle on TX and a cycle
without an arriving word on RX. A trim acts at the end of a period in which the
fill stayed above the threshold in every cycle. The thresholds come from the
sweep of runs/v1, in which the lowest fill of a period after a start with
locked clocks was at most 3 words on TX, apart from the first periods of a few
starts, and at most 8 words on RX.

.. list-table::
   :header-rows: 1

   * - 
     - TX FIFO
     - RX FIFO
   * - Side that trims
     - read side (clk_core)
     - write side (clk_lrx)
   * - Fill
     - synchronized write count less read count, as for the start fill
     - write count less synchronized read count
   * - Window
     - the first ``TX_TRIM_SLOTS = 48`` idle cycles after the read side
       starts
     - the first ``RX_TRIM_SLOTS = 48`` idle cycles from the cycle after the
       write side first sees the read pointer away from its zero state
   * - Threshold
     - ``TX_TRIM_FILL = 3`` words
     - ``RX_TRIM_FILL = 8`` words
   * - Trim at an idle cycle of the window
     - the reader takes one extra word in that idle cycle
     - the word that arrives in the next cycle is not written

The first idle cycle of a window only begins the first period, so a window
holds at most 47 trims, one a period.

On TX no word is lost. The transmit lock compares the extra word like any other
and counts its marker period in words, so only the time at which the words
arrive changes. The window closes after at most 48 periods (about 870 cycles),
before the 1,089 words that a lock needs after a start, so the valid stream
never meets an extra word. A start with locked clocks is seldom trimmed, and
then by one word (9 of 432 starts in runs/v1), which leaves its fill within the
range of the other starts.

On RX the reader already reads on every clk_htx cycle at exactly the rate of
the writes, and a Gray pointer may never step two states in one cycle, so only
the write side can trim. A dropped word is not written and the write pointer
does not move. The host therefore sees, after each flush, at most 47 single
words missing from the stream, all within about 900 clk_lrx cycles of the
start. The window waits for the read pointer to move, so the fill that builds
up before the reader starts is never trimmed, and no RX start with locked
clocks was trimmed in runs/v1. A reset of clk_htx alone, which leaves the
receive lock running, is trimmed like any other flush.

Resets
------

Every clock domain has its own active-low reset input, which is synchronized
in its own domain and then acts as a synchronous reset. ASAP7's scan flops have
no asynchronous reset. Every clock-gate wrapper opens while its domain's reset
is asserted, so a bank whose enable is its load condition is still reset.

A reset must be held low for at least 16 ns (eight clk_cfg cycles) with all
clocks running. A reset of one domain resets only that domain's logic, with
these effects:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_hrx_n``
     - TX FIFO write side; the TX FIFO flushes, so the transmit lock drops
   * - ``rst_core_n``
     - transmit datapath, lock and interleaver fill counts; TX FIFO flushes;
       ``ltx_data`` is zero during reset and then carries idle words and
       filler (see `Stream switch`_)
   * - ``rst_lrx_n``
     - receive datapath, lock, Gray counts; RX FIFO flushes; the top holds the
       lane's counters and takes a new baseline afterwards
   * - ``rst_htx_n``
     - RX FIFO read side; the RX FIFO flushes; ``htx_valid`` is low
   * - ``rst_cfg_n`` (top)
     - register file: enables return to 1, counters to 0, sticky status bits
       (``FIFO_ERRORS`` and ``LOCK_LOST``) to 0; the previous samples of every
       count load the first synchronized value without counting; the lock
       synchronizers read low and rise two cycles after the reset, which sets
       no bit of ``LOCK_LOST``; every AXI4-Lite ready is low during reset

No port accepts a transfer while the logic behind it is in reset. An AXI4-Lite
access presented in the first cycle after a reset ends waits until the port's
ready rises, within four cycles of its clock, and then completes normally. The
data ports have no ready. After ``rst_hrx_n`` rises, the first host word
that the TX FIFO takes is the one at the fifth clk_hrx edge, or at the sixth
when the first edge misses the rise: the reset synchronizer takes two edges,
the write side's ready flag one, and the synchronized ready flag of the read
side two. Earlier words are dropped. Line words are taken at ``lrx_data`` in every cycle and
simply lost while the receive side is in reset. A reset is not a FIFO error: the top
ignores a change of an error toggle while the toggle's domain is in reset.

Lane enables
------------

``tx_enable`` and ``rx_enable`` are quasi-static levels from the register file,
synchronized in the lane. They reset to 1, so a clk_cfg reset alone never
stops traffic on an enabled lane. While ``tx_enable`` is low the transmit lock
is held in search at offset 0 and the line carries filler; while
``rx_enable`` is low the receive lock is held the same way, no new word reaches the
RX FIFO and no new codeword is counted. A codeword already in the decoder when
the receive lock falls is still counted.

Latency and throughput
----------------------

Latency is measured beyond the branch delays, on the zero-delay groups: group
0 on transmit and group 3 on receive.

* Transmit latency of host word ``n``: from the clk_hrx edge that captures the
  word at the ``hrx_data`` port register, to the clk_core edge that launches, at
  ``ltx_data``, the last line word holding a bit of its group 0. In clk_core
  cycles. The limit is 16.
* Receive latency of host word ``n``: from the clk_lrx edge that captures, at
  ``lrx_data``, the last line word holding a bit of its group 3, to the clk_htx
  edge that launches the host word at ``htx_data``. In clk_lrx cycles. The limit
  is 18.

The positions follow from the format: bit ``b`` of valid word ``n`` is message
stream bit ``200n + b``, message ``q = (200n + b) div 136`` at offset
``t = (200n + b) mod 136``, which is line stream bit ``144q + t`` in line word
``(144q + t) div 200``.

The transmit latency depends on the phase at which the TX FIFO starts. A
sweep of every clk_hrx phase against clk_core and every marker position in the
read schedule, with 0 to 700 ps on each pointer bit, gave 11.7 to 15.1 cycles
from the start with the clocks frequency-locked. Without a trim, a FIFO that
restarted during a clock step kept the fill that the step left, and the latency
stayed above the limit (up to 18.7 cycles on transmit, and 18.6 on receive
after a reset of clk_htx alone). The fill trim after every start removes those
words. A sweep of the lane with its line looped back (runs/v1) measured at most
15.1 cycles on transmit and 16.9 on receive after restarts during clock steps,
against 14.5 and 15.9 after starts with locked clocks, so the limits hold after
every start for every word launched once the clocks are back on their
frequency lock. A word launched while a clock step lasts can wait longer.

Throughput is the fewest words carried per 1,000 cycles of a port's own clock,
over every lane and data port, after lock. With the clocks frequency-locked it
is 1,000 on every port.

Size
----

The first synthesis of the full lane, with the flow's settings (SS libraries,
registers kept as written, no scan yet), counted these cells at each setting
of ``FLAG_CANDIDATES``:

.. list-table::
   :header-rows: 1

   * - FLAG_CANDIDATES
     - Cells
     - Registers
     - Cell area (um2)
   * - 2
     - 39,917
     - 12,282
     - 6,405
   * - 4
     - 41,778
     - 12,464
     - 6,626
   * - 6
     - 43,629
     - 12,646
     - 6,890

Each candidate costs about 465 cells per decoder, half the plan's figure, so the
count moves little over the range. The setting nearest the planned 27,000 cells
is 2, which is the value in the package. Two candidates are enough for the
common case: one received symbol one level off flags two decoded symbols, and
the retries on the first flagged symbol's two bits find the pair.

The planned size is corrected to 40,000 cells for the lane. The difference of
about 13,000 cells comes mostly from storage that the plan counted low: the
two FIFOs hold 4,800 entry flops, where the plan's 2,800 cells each left no
room for them, and the receive lock keeps three 300-bit registers around its
shifter. The lane of the second freeze, with the line filler and the fill
trim, synthesizes to 38,572 cells.

The top synthesizes to 5,286 cells without the lanes. Routed, it holds 24,272
standard cells (2,794 um2): about 6,500 buffers on the data ports, which the
flow adds, some 11,000 repeaters on the long wires (the lanes' status,
enables and scan chains to the north strip, and the port wires across the SRAM
groups), 795 hold buffers and about 400 clock buffers (runs/r4). The planned
size of the top is corrected from 11,000 to 24,000 cells, since the plan's
figure counted the port buffers but no repeaters, and the die is 436 um tall.

Floorplan
---------

The die is a rectangle 1.4 times taller than wide. The eight lanes are stacked
north to south in lane order, lane 0 at the north, all in R0, each in a band of
its own. A band holds, from west to east, a 5 um column for the top's port
buffers, the lane's three TX SRAMs, the lane, its three RX SRAMs and another
5 um column. Channels of about 4 um between the bands hold the top's status
synchronizers, repeaters and clock buffers, and a 10 um strip under the north
edge holds the register file, the clk_core and clk_cfg pins, the AXI4-Lite and
the scan ports.

Every SRAM stands upright, in R0, R180, MX or MY, from the kit's own views. In
a FinFET process a macro's gates must run the same way as the standard cells',
so a macro turned by 90 degrees cannot be built, and its abstract would not
show it. An upright register file is 8.36 um wide and 28.0 or 33.6 um tall, with
every signal pin on M4 along its west edge and its supplies on M4 bars across
it. The west group (tx_mem126, tx_mem84, tx_mem42 from the die's edge) is
mirrored, MY, and the east group (rx_mem42, rx_mem84, rx_mem126 from the lane)
stays R0, so every pin edge faces the lane, with a gap of 2.5 um before each
pin edge for the pin escapes. A group is therefore 3 x (8.36 + 2.5) =
32.58 um wide. Each gap is narrowed by less than one M5 pitch, so that the pin
edge lies midway between two M5 tracks: the 128x64's supply bars reach to
48 nm from its pin edge, and with a track at the edge the router reached the
pins through a via on the pin, whose M4 came too near the bar. The SRAMs' south edges are level with the lane's, and the strip
of the band north of them, about 15 um, carries the host and line wires across
the group and holds the common clock buffers and the SRAM clock branches. The
RX deinterleaver sits at the lane's east end, next to its SRAMs, and its
output crosses the lane to the RX FIFO's read side over the FIFO's entry-to-read
path, which costs no cycle.

The outline follows from the lane's synthesized cell area ``A`` at the
starting utilization of 54%. The core sits a margin of 0.54 um inside the lane.
With a lane ``w`` wide and ``h`` tall, a group ``g`` = 32.58 um, columns of
5 um and channels ``c`` of 4 um, the die is ``w + 2 (5 + g)`` wide and
``8 h + 7 c + 10`` tall, and the aspect gives

``1.4 (w + 75.16) = 8 h + 38``, so ``h = 0.175 w + 8.40``,

while ``(w - 1.08) (h - 1.08) = A / 0.54``. For the netlist of the RTL freeze,
``A`` = 6,134 um2, which gives a core of 233.8 x 48.6 um on whole rows and
sites, a lane of 234.8 x 49.7 um and a die of 310.0 x 435.4 um
(135,000 um2). The top places the lanes on a pitch that keeps their pins on
the top's M4 and M6 tracks, so the channels come out at 4.08 um. The lowest
band stands one such step (0.192 um) above the south edge, since the lowest
signal pin of a register file is only 48 nm above its own south edge and a
via on it reached out of the die. The built die is 310.0 x 436.2 um
(135,202 um2, with a lane of 234.792 x 49.680 um).

The lane's pins are on the west edge (the TX SRAM ports, clk_core and the host
ports, 754 pins, 42% of the M4 and M6 tracks) and the east edge (the RX SRAM
ports, clk_lrx and the line ports, 848 pins, 47%), and on M5 in the east third
of the north edge (enables, status and scan). The nearest SRAM's ports sit on
M4 level with its pins, 2.5 um away; the two farther SRAMs' wires cross the
nearer ones on M6, so their ports take the M6 track nearest their pin. The host
and line ports share the remaining tracks, M6 over the whole height and M4 only
north of the SRAMs. The top's ports on the die's west and east edges face their
lane pins on the same layer and track, so each runs straight across its column
and group.

No pin stands on a track beside a supply strap. The straps are wide metal, which
wants 72 nm of spacing on M4 to M6, so a pin closer than that could only be
left by a via on the pin, and at the top that via reached into the lane's
blockage. The top's M5 straps continue the lanes' own across the channels, so
a wire leaves each north-edge pin straight along M5.

Clock trees
-----------

clk_core enters at the west end of the north edge, where a port buffer drives
a balanced two-level tree down the west column to one common buffer in each
band, in the rows just north of the TX SRAMs beside the lane's west edge. That
buffer drives the lane's clk_core pin and the three TX SRAM branches. clk_lrx
of lane i enters on the east edge level with the lane's clk_lrx pin, and its
port buffer in the east column drives one common buffer north of the RX SRAMs
beside the lane's east edge, which drives the lane's clk_lrx pin and the three
RX SRAM branches. No SRAM clock crosses the die, and each SRAM offset is a
designed difference between two branches from one point. clk_cfg enters at the
east end of the north edge and runs on a trunk down the east column to the
status synchronizers of each channel, and the tree builder balances the
register file against it. The host clocks go straight into their lane.

The lane's own tree lies between the common buffer and its registers, about
180 to 230 ps at SS, so an SRAM driver hung straight on the common buffer would
lead the lane's registers by some 265 ps, beyond the 150 ps limit, and the read
data would fail hold. Each SRAM branch is therefore a chain of small buffers
and one driver for the SRAM's two clock pins, in the rows just north of the
SRAM at its pin edge.

SRAM clock offsets
~~~~~~~~~~~~~~~~~~

An SRAM's offset is the arrival at its clock pins (``wclk`` and ``rclk``, one
driver) less the mean arrival at the registers of its lane on the same clock,
both at SS. Every SRAM clock pin of both groups is intended at -90 ps, a lead
of 90 ps. The offset table (``constraints/ifec_top_offsets.csv``) lists each
pin with this value and its reason, and the extracted offset of every pin
must lie within 15 ps of it.

The lead is set by four paths between a lane and its SRAMs, all of them one
cycle (888.9 ps for clk_core, 888.8 ps for clk_lrx). The kit's register files
give 218 ps from a clock edge to the read data, and 50 ps of setup and 50 ps of
hold on every input, in one Liberty file for all corners. A lead ``L`` moves
the two directions in opposite ways:

.. list-table::
   :header-rows: 1

   * - Path
     - Check
     - Effect of the lead
     - Slack at the w7 leads
     - Lead at zero slack
   * - write bus, lane register to SRAM input
     - hold at FF
     - grows with ``L``
     - +47.1 ps (TX), +53.5 ps (RX)
     - 2 ps (TX), 0 ps (RX)
   * - write bus
     - setup at SS
     - shrinks with ``L``
     - +434.2 ps (TX), +331.7 ps (RX)
     - above 400 ps
   * - read data, SRAM to lane register
     - setup at SS
     - grows with ``L``
     - +566.0 ps (TX), +293.5 ps (RX)
     - below zero
   * - read data
     - hold at FF
     - shrinks with ``L``
     - +141.2 ps (TX), +171.3 ps (RX)
     - 263 ps (TX), 313 ps (RX)

The slacks are the top's sign-off in mode func of runs/w7, where the leads
were 67.2 ps (TX) and 74.7 ps (RX) on average at SS and 47.9 and 54.3 ps at
FF. With chains of R buffers the lead at FF is about 0.72 of the lead at SS,
and the zero-slack leads in the table take that ratio. The write bus is the
binding path: the lane's register, its output wire and the top's wire to the
SRAM take about as long at FF as the macro's 50 ps hold plus the 8 ps
uncertainty. Without a lead the write bus would sit at zero hold slack at FF,
and hold repair, which keeps 20 ps of margin, would pad every bit of it. With
that margin the lead must be at least 30 ps at SS. The read data has 218 ps of
access and up to 15 ps of wire at the boundary, so it arrives far inside the
cycle for any lead, and it limits the lead only through its hold at about
260 ps. Setup of both buses leaves over 290 ps.

The lane's constraints take the SRAM pins to lead by 60 to 150 ps, and each of
its SRAM budgets takes the end of that range that hurts it. The extracted lead
must therefore stay inside 60 ps to 150 ps, and the plan keeps it within 60 to
120 ps. An intent of 90 ps with the 15 ps tolerance gives 75 to 105 ps, inside
both ranges. The same lead serves both groups, since their binding path, the
write bus at FF, is alike in both.

On the top of runs/o1 the leads are 90.2 to 91.5 ps (TX) and 91.3 to 93.0 ps
(RX) at SS, and 55.3 to 60.8 ps at FF. A faster threshold voltage shortens a
branch more at SS than at FF, so the 15.5 to 24.0 ps that the ECO stage (below)
took off the branches at SS came to only 4.9 to 8.1 ps at FF. The sign-off slacks
of the four paths there are:

.. list-table::
   :header-rows: 1

   * - Path
     - TX
     - RX
   * - write bus, hold at FF
     - +55.7 ps
     - +60.0 ps
   * - write bus, setup at SS
     - +412.5 ps
     - +315.4 ps
   * - read data, setup at SS
     - +591.4 ps
     - +313.0 ps
   * - read data, hold at FF
     - +133.9 ps
     - +166.3 ps

The flow sizes the chains in two steps. At clock tree synthesis each chain is
given the number of buffers that the placed design needs for the intent,
timed with the lane view's insertion delay. That delay is the latest register's
and not the mean, so the chains come out 16 to 24 ps late on the extracted top.
The ECO stage after the first final stage then measures every SRAM clock pin on
the flat design, with the lane's netlist and parasitics under each lane
instance. A chain that is late by a whole stage (26 to 28 ps at SS) loses its
last buffer and its nets are routed again. Each chain then takes the threshold
voltages of its buffers and driver that bring its pins nearest the intent, on
the same footprints, so that no wire moves. The offset check compares the
flat arrival at SS of every pin with the table, and writes the hand-off table
of intended and extracted offsets (``doc/offset_table.csv``).

Power grid
----------

The lane has the kit's M1 and M2 rails and M5 and M6 straps, with its supply
pins on M6. Supply enters the top at the bumps, and M9 and M8 form a dense mesh
under them, which each band draws from straight down.

The bump array is derived from the floorplan, so that it repeats with the
bands. Each band has one row of bumps at its lane's mid-height, so the rows
stand 53.76 um apart, from 25.03 um to 401.35 um. Along a row, sites stand
every 45 um from the lane's centre (x = 154.98 um), which is a third of the
135 um from the lane's centre to the centre of either SRAM group. So one site
lies over the middle of every lane and one over the middle of every SRAM group
(19.98 and 289.98 um, against group centres of 20.0 and 289.9 um). Each site
holds a VDD bump 11.25 um west of it and a VSS bump 11.25 um east of it, a
quarter of the site pitch, so that the bumps of a row stand evenly 22.5 um
apart and every lane and every SRAM group has one bump of each rail at the
same distance from its middle. Seven sites fit in the die's width with each
16 um pad inside the die, so each rail has seven columns, VDD from 8.73 um and
VSS from 31.23 um on a 45 um pitch, and a bump every 45 um across and
53.76 um up and down, against the planned 50 um. Because the rows sit at the
lanes' middles, the array is mirrored onto itself about the middle of the
lane stack (213.19 um), so band 0 and band 7 see the same bumps. The die's
own middle lies 4.9 um further north, the difference between the 9.8 um strip
north of band 0 and the 0.19 um step south of band 7.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - Columns (um)
     - Rows (um)
     - Farthest point of the die from a bump
   * - VDD
     - 56
     - 8.73 + 45i, i = 0 to 6
     - 25.032 + 53.76j, j = 0 to 7
     - 46.8 um (north-east corner)
   * - VSS
     - 56
     - 31.23 + 45i, i = 0 to 6
     - 25.032 + 53.76j, j = 0 to 7
     - 46.8 um (north-west corner)

Inside the array no point is more than 35 um from a bump of each rail, and
the other corners lie 26.5 to 40.0 um from one. At the top's sign-off power at
TT, 559.7 mW at 0.7 V (runs/w7, with the register files at their Liberty
power), each rail carries 800 mA, or 14.3 mA a bump. At the requirements'
SRAM power the own analysis draws about 529 mA a rail, 9.4 mA a bump.

The mesh is carried out to within one strap pitch of every die edge. The M8
straps repeat every 5.376 um a rail, a tenth of the band pitch, with VDD
1.344 um above and VSS 1.344 um below the lane's middle, so each band sees the
same M8 straps. The lowest VSS strap lies 2.18 um above the south edge and the
highest VDD strap 1.24 um under the north edge. The M9 straps repeat every
5 um a rail, with two straps of the rail 2.5 and 7.5 um either side of every
bump's centre, so the outermost lie 1.23 um inside the west and east edges.
Each pad then covers four M9 by three M8 straps of its rail, and the drop
analysis takes those twelve crossings as the bump's sources (672 a rail).
Metal of 1 um and wider needs 1 um of spacing on M8 and M9, so the M9 straps
are 1.5 um wide and the M8 straps 1.688 um, which keeps them under the 1.8 um
beyond which a via to M8 needs two cuts.

M7 straps every 5.4 um over the lanes join the lanes' M6 pins to M8. Over each
SRAM, six M5 straps a rail, 1 um apart and kept 0.8 um or more from the
SRAM's edges, cross its M4 supply bars, and each strap is stacked to every M8
strap of its rail above it, two cuts deep so that the stacks leave M6 free
for the wires that cross the SRAM. A group draws about 26 mA a rail at the
register files' Liberty power (6.2 mW each from the clock pins alone, where the
requirements assume 2.0 and 1.4 mW), and one stack of single cuts is about
46 ohm, so a group needs on the order of a hundred stacks a rail; it has about
120. The top's cells get the lane's rails and M5 straps, stacked to M8 in the
same way. The top has no M6 straps, since the lanes' M6 pins meet
the top's wires at the die edges and across the SRAM groups.

The static IR limit of 3% per rail is shared as 1% inside the lane and 2% at
the top, since their drops add. Sign-off draws each lane's whole current at
the middle of each of its M6 pins and counts the register files at their
Liberty power. With this array it reads 1.88% on VDD and 1.83% on VSS, both at
lane 7, and lanes 0 to 6 read 12.5 to 12.8 mV on both rails (runs/b1). The
own analysis (``make ir-own``) spreads each lane's current along its M6 pins.
It reads 0.68% on VDD and 0.64% on VSS at the requirements' 2.0 and 1.4 mW
per register file, at the die's corners, and 1.46% and 1.30% at the Liberty
power, at lane 7's outer SRAMs.

Most of sign-off's drop at a lane lies between the lane's pins and M8. The own
analysis with ``--lane-load centre`` draws the lanes as sign-off does, and
even with sources straight over every lane's middle it left 10.2 mV on VDD and
11.3 mV on VSS at lane 3, against 16.1 and 16.8 mV with the bumps alone
(runs/b1). That part lies in the lane's M6 pins, the M7 straps and the vias
to M8, and no bump array removes it, so the array and mesh must keep their
own share to a few millivolts.

RTL freeze
----------

The RTL was first frozen at commit 52235cb. The revised plan then asked for two
changes, the PRBS31 line filler and the fill trim after every FIFO start, whose
reasons are recorded in runs/v1. The RTL is frozen again at commit df249a1,
the last commit that changed ``rtl/`` before release 1.0. From the freeze on, an
RTL change needs a reason from a report, a review or a failing test, and is
recorded in the run records with that reason: ``LOCK_LOST`` in the register
file (runs/e1) and the RX FIFO's flush and the transmit lock (runs/l2).

The outline is fixed with the RTL. The lane's synthesized cell area of
6,134 um2 at the starting utilization of 54% gives a core of 233.8 x 48.6 um
and a lane of 234.8 x 49.7 um, so the die is 310.0 x 435.4 um (135,000 um2) by
the derivation under Floorplan. Placed on the track grid and one step above the
south edge, the channels come out at 4.08 um and the built die at
310.0 x 436.2 um (135,202 um2).

From the freeze on, the outline is a fixed property of the block, which
integration reserves. The lane flow takes the lane of 234.792 x 49.680 um
(core 233.712 x 48.600 um) as constants and no longer solves it from the
netlist. It reports the starting utilization that the synthesized cells give in
that core (54.00% for the netlist of the freeze) and stops when it is more than
half a point from 54%. The top flow stops when the lane view or the bands give
a die other than 309.960 x 436.192 um (135,202 um2).

ECO 1 on the routed top
-----------------------

``LOCK_LOST`` first came as ECO 1, a functional ECO on release 1.0's routed
top that made release 1.1. The register is part of ``rtl/``. The ECO's patch,
stage scripts and sign-off configuration (``eco/``, ``flow/top/eco1_*``,
``flow/top/config_eco1.mk``, ``tools/eco1.mk``,
``signoff/ifec_top_eco1.toml``) stay in the tree but are no longer part of
the build or CI; they run at commit cb438e1, whose tree still builds release
1.0's database for them. The stage starts from 1.0's final database and
changes it as follows.

* The register file's flops are found by their names. The added logic is
  mapped from its own source (``eco/eco1_logic.sv``): the address decodes, the
  falls, the next state of the sticky bits, the terms of the read data and the
  masks of the responses. Every added term carries the synchronous reset that
  the D logic of the touched flops already has, because the kit's scan flops
  have no reset pin. ``IDENT`` bit 0 gets a mask at 0x000 and bit 1 a term, and
  the response flops get a mask at 0x018, so that the netlist equals the
  patched RTL rather than adding an OR term to the old value.
* The 16 history flops, the 16 sticky flops and the clock gate are scan flops
  and an ICG. The flops join the register file's clk_cfg chain at its link
  nearest to them, the history flops first, so that chain grows from 511 to
  543 flops. The history flops and the gate hang on leaf nets of the clk_cfg
  tree that already clock the register file, at most six new pins a leaf.
* A gate that drives the D pin of a read-data flop stands beside that flop.
  The other cells stand in the north strip or above lane 0's RX group. The
  filler is taken out only where the new cells go, the legalizer moves only
  the new cells, and filler is placed again after routing. No cell of 1.0
  moves, changes size or is removed.
* Only the nets whose pins changed are routed again, by incremental global
  routing and detailed routing. The added gates are sized for their wires, and
  hold is repaired at FF with buffers put in beside each endpoint, into sites
  freed of filler there.

The goals of the ECO's sign-off bound the frozen check's figures. They follow
from the change, not from a layout run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal
   * - cells added
     - 33 sequential cells; about 150 gates of logic (three 12-bit address
       compares of about 4 gates each, 16 falls, 16 next states of the history
       flops, 16 of the sticky flops with their clear masks, 18 read-data terms,
       two response masks and up to one inverter for each of the 50 flop
       outputs it reads, since the scan flops give QN); up to one hold buffer
       for each of the 33 new paths and the scan links and 8 for the register
       file's thinnest 1.0 paths; up to 10 repeaters
     - at most 240
   * - cells removed
     - none: every 1.0 cell keeps its place, and filler is not counted
     - 0
   * - cells resized
     - none of 1.0's cells
     - 0
   * - nets rerouted
     - about 100 of 1.0's nets gain or lose a pin: 12 read-address and 12
       write-address bits, 3 handshake flops, 16 write-data and 2 strobe
       bits, 16 lock bits, the reset, 18 old D nets, up to 4 clock nets and
       5 scan enables, one chain link and up to 8 nets split by hold buffers.
       The router rewires more than those: it routes the ECO's 200 or so new
       nets and those 100 in windows whose other wires it moves as well, and
       the rows beside the read-data flops lie along the SRAMs' pin edges,
       where 1.0's wires take most tracks. The first ECO builds rewired 1,300
       to 1,800 nets of 1.0, about five for each net that the ECO touches
       (runs/e1), and the goal is set from that rate
     - at most 2,500

Interfaces
----------

Ports, registers and the outcome of colliding requests are given in the
interface description.

Changes from earlier releases
-----------------------------

What each release changed at the ports and in the register map is listed
once, in the interface description, under its changes from earlier releases.
Release 1.1 added the register ``LOCK_LOST`` (`Lock status and lock loss`_).
Release 1.2 changed two units of the lane, the RX FIFO's flush (`Flush and
reset of a FIFO`_) and the transmit lock (`Transmit lock`_).
