=====================
Sesia-DEMOD interface
=====================

The block ``demod`` has three interfaces. The channelizer sends samples on ``clk_core`` with no
back-pressure. The link controller takes 48-bit words on ``clk_core`` with valid/ready. Software
configures the channels through an AHB-Lite slave on ``hclk``, which is asynchronous to
``clk_core``. The arithmetic behind the words is in the specification, and the port timing
budgets are in its section Port budgets.

Signals are active high unless the name ends in ``_n`` or is ``hresetn``. A rising edge of
``clk_core`` or ``hclk`` is called an edge of that clock, and "cycle n" is the clock period that
starts at edge n.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.0625 GHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, low active, synchronized inside
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 250 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, low active, sampled synchronously
   * - ``in_valid``
     - in
     - 1
     - ``clk_core``
     - a sample is offered
   * - ``in_chan``
     - in
     - 7
     - ``clk_core``
     - channel number, 0 to 79
   * - ``in_i``, ``in_q``
     - in
     - 10 each
     - ``clk_core``
     - sample, signed two's complement
   * - ``out_valid``
     - out
     - 1
     - ``clk_core``
     - a word is offered, from a register
   * - ``out_data``
     - out
     - 48
     - ``clk_core``
     - sync or symbol word, from a register
   * - ``out_ready``
     - in
     - 1
     - ``clk_core``
     - link controller can take a word. Not registered inside.
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``,
       ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the core reset synchronizer
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, tied to 0 until the chains are stitched

In functional operation ``scan_en`` and ``test_mode`` must be 0.


Channelizer stream
==================

A sample is offered by holding ``in_valid`` high for one cycle with ``in_chan``, ``in_i`` and
``in_q``, and it is captured at the next ``clk_core`` edge. There is no ready signal. Each
channel's samples must be consecutive samples of that channel at four samples per symbol, since
the block numbers them 0 to 3 in arrival order to find the sample phase. The channelizer normally
sends one sample of each channel per frame, in any order, at an average of 320 Msps.

Acceptance
----------

Each captured sample is checked against the following rules in order, and the first rule that
applies decides it. At most one counter is incremented per sample.

.. list-table::
   :header-rows: 1
   :widths: 6 54 20 20

   * - Rule
     - Condition
     - Outcome
     - Counter
   * - 1
     - ``in_chan`` is 80 or higher
     - dropped
     - ``DROP_CHANNEL``
   * - 2
     - a sample was accepted in the previous cycle
     - dropped
     - ``DROP_BACK_TO_BACK``
   * - 3
     - a sample of the same channel was accepted 1 to 31 cycles earlier
     - dropped
     - ``DROP_CLOSE``
   * - 4
     - the channel is disabled
     - dropped
     - none
   * - 5
     - otherwise
     - accepted
     - ``ACCEPTED``

Rules 2 and 3 look only at accepted samples. A dropped sample never blocks the next one.

For example, with channels 7 and 9 enabled and samples offered in cycles 100 to 103 on channels
7, 9, 7 and 7, and in cycle 132 on channel 7:

* cycle 100, channel 7: accepted,
* cycle 101, channel 9: dropped by rule 2,
* cycle 102, channel 7: dropped by rule 3 (2 cycles after the accepted one),
* cycle 103, channel 7: dropped by rule 3, because rule 2 does not apply after a dropped sample,
* cycle 132, channel 7: accepted, exactly 32 cycles after cycle 100.

A dropped sample does not advance its channel's sample phase.


Link to the link controller
===========================

A word is transferred at a ``clk_core`` edge where ``out_valid`` and ``out_ready`` are both 1.
``out_valid`` does not depend on ``out_ready``, and while ``out_valid`` is 1 and ``out_ready`` is 0
the word on ``out_data`` is held unchanged. The link can carry one word per cycle, and the block
makes at most one word every second cycle.

Words
-----

Bits 47 and 46 give the kind of word. Bits 15 to 0 hold the timestamp, the value of a 16-bit
cycle counter in cycle 0 of the sample that produced the word (the cycle after its capture edge).
The counter is 0 during a core reset, increments each cycle after it and wraps at 65536. Only
differences of timestamps are meaningful, and the difference between two words' timestamps equals
the number of cycles between the capture edges of their samples.

.. list-table:: Sync word
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [47:46]
     - ``2'b10``
   * - [45:39]
     - channel
   * - [38:37]
     - sample phase of the deciding sample, which becomes the on-time phase
   * - [36:34]
     - best bin, 0 to ``NUM_BINS`` - 1 (bin b sits at (2b - ``NUM_BINS`` + 1) x 20 kHz)
   * - [33:21]
     - best-bin metric, unsigned
   * - [20]
     - restart: 0 for the sync declared in search, 1 for a later peak that replaces it
   * - [19:16]
     - 0
   * - [15:0]
     - timestamp

.. list-table:: Symbol word
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [47:46]
     - ``2'b01``
   * - [45:39]
     - channel
   * - [38:37]
     - on-time sample phase used
   * - [36]
     - modulation, 0 GFSK, 1 differential 8-PSK
   * - [35:33]
     - decision: the bit in [33] for GFSK (upper bits 0), the phase step in multiples of pi/4 for
       8-PSK
   * - [32:20]
     - soft value, signed
   * - [19:16]
     - symbol index, the low 4 bits of the number of symbols before this one in the packet (0 for
       the first symbol)
   * - [15:0]
     - timestamp

A channel in search emits nothing until it syncs. The sample that syncs emits one sync word, and
from then on each on-time sample emits one symbol word until the packet length from the reference
word has been reached. Kind values ``2'b00`` and ``2'b11`` are not used.

The first sync word comes from the first sample whose metric reaches the effective threshold,
which is usually a few samples before the end of the access code. While the channel tracks, the
tracker compares the metric of every sample with that of the last sync word. For 12 symbols after
the last sync word a higher metric can restart the packet, and from then on up to 96 symbols
after it only a metric more than an eighth higher (specification, Tracker). A restart starts the
packet again on its own sample phase and bin and sends a restart sync word (bit 20 set) with its
phase, bin, metric and timestamp. A restart sync word replaces the channel's previous sync word,
and the link controller must drop the symbol words of that channel sent since the previous sync
word. A restart can come up to the symbol word with index 95, so up to 95 symbol words (index 0
to 94) are dropped. A link controller that holds fewer words for a channel must abort the
packet in progress on a restart and take the packet from the restart sync word. For example, a
channel may send a sync word, symbol words with index 0 and 1, a restart sync word, and then
symbol words with index 0, 1, 2 and onwards at another phase. The packet consists of the restart
sync word and the second run, and its length counts from the restart.

The last sync word before the packet's symbol words gives the packet's timing. In the sync sweep of
the specification (Bluetooth sync words at every bin centre and edge with the test noise and DC,
``NUM_BINS`` 3 to 7), it lies close to the sample nearest to the end of the access code, and the
sweep's timing table gives the distances. The first symbol word of the packet is the first symbol
after the access code. Its sample is taken 4 samples after the last sync word.

A packet ends at the on-time sample at which the number of symbols since its last sync word
reaches the packet length, or 12 if the packet length is shorter. A packet shorter than 12
symbols sends its symbol words and then nothing until it ends, so a restart can follow its last
symbol word. The timing of a packet is final when it ends, or 96 symbol periods (384 channel
samples) after its last sync word if that comes first, and for a packet of 96 symbols or more
the symbol word with index 95 marks that point.

The channel then searches again, with no fixed wait. Within 252 channel samples of the packet's
first sync word (or of a restart 12 or more symbols after a sync word), or within 60 samples of
its end, a sync must carry a metric more than an eighth above that of the packet's last sync
word, so that a sidelobe of the packet's own access code or its tail cannot start a false
packet. A weaker access code that ends in that time is missed. For example, a
packet of length 1 with no restart and no timing move sends its sync word, one symbol word 4
samples later, and ends 48 samples after its sync word. The channel can sync again from the next
sample on with a metric more than an eighth above that of the sync word, and from 253 samples
after the sync word on with any metric that reaches the threshold.

At the default ratio a channel can also sync falsely. With ``NUM_BINS`` = 4, random GFSK data
syncs a searching channel about once in 900 samples at a port amplitude of 58 and once in 2,000 at
200 and 233, and more bins sync more often (once in 180 samples at 58 with ``NUM_BINS`` = 7). A
strong packet with another sync word syncs it in 7 % of the cases (5 to 17 % over ``NUM_BINS`` 3
to 7). Such a sync starts a packet like any other.

Latency and order
-----------------

With ``out_ready`` high, a word appears with ``out_valid`` 1 from the 15th ``clk_core`` edge after
the edge that captured its sample. For example, a sample captured at edge 1000 produces its word
on ``out_data`` in cycle 1015. The latency is the same for sync and symbol words and does not
depend on the channel order or the input rate. Words leave in the order of their samples, and
each word leaves once.

Back-pressure and overflow
--------------------------

Behind the output register the packer has a FIFO of four words. While ``out_ready`` is low, words
collect there, and the block holds up to five (four in the FIFO and one in the output register).
A new word that arrives when the FIFO holds four words and the output register is not emptied at
that edge is dropped and counted in ``FIFO_DROP_SYNC`` or ``FIFO_DROP_SYMBOL`` by its kind. The
words already held are kept in order. When ``out_ready`` returns, they leave at one per cycle
before any newer word. A word delayed this way keeps its timestamp, so the link controller can
still backdate it correctly.


Link pins in the ECO revision
=============================

In the base revision the link pins sit on the east edge at its south end. The B0 stepping puts
the link controller south of the block, so the ECO revision moves the 50 link pins to the south
edge near its east end, in the order of the link controller's own pins. Each pin then faces its
partner, and the wires between the two blocks run straight north to south without crossing. All
other pins keep their base positions.

The pins are on M5, the vertical layer that the north edge uses as well, and are 24 nm wide and
84 nm deep. They stand one every 0.576 um (12 M5 tracks) from west to east in the order below,
with x the pin centre from the west edge of the 344.088 um die. The row spans 28.2 um and ends
3 um from the east edge. The southern history row ends at 318.316 um, so the ten western pins
(``out_data[0]`` to ``out_data[9]``) lie south of its last macro. On their way to the output
registers in the south-east corner their wires may pass over that macro on M5 to M7, above its
M4 obstructions. The M5 straps of the power grid stop at the core edge, 0.81 um inside the die,
and stay clear of the pins.

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 46

   * - Order
     - Port
     - Dir
     - x (um)
   * - 1 to 48
     - ``out_data[0]`` to ``out_data[47]``
     - out
     - 312.876 + 0.576 k for ``out_data[k]``, up to 339.948
   * - 49
     - ``out_valid``
     - out
     - 340.524
   * - 50
     - ``out_ready``
     - in
     - 341.100

The ECO script reads the order from ``eco/link_pins.txt`` and fails if that file does not name
every link port exactly once.

Register interface
==================

The slave is 32-bit AHB-Lite, little endian, and accepts word accesses only. A transfer is an
address phase with ``hsel``, ``hready`` and ``htrans[1]`` all 1 at an ``hclk`` edge. IDLE and
BUSY get OKAY with no wait state. Reads return ``hrdata`` in the data phase, and every OKAY
transfer other than a COMMIT write completes with no wait state.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 12 44

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0xDE0D0001
     - block identifier
   * - 0x004
     - ``CONFIG``
     - RO
     - see content
     - [2:0] ``NUM_BINS``, [15:8] number of channels (80), other bits 0
   * - 0x008
     - ``STATUS``
     - RO
     - see content
     - [0] core in reset (synchronized into ``hclk``), [1] commit handshake still clearing after
       ``hresetn`` abandoned a COMMIT (see Commit), other bits 0
   * - 0x00C
     - ``COMMIT``
     - RW
     - 0
     - [6:0] channel, [8] enable. A write starts a commit. A read returns the value of the last
       write that started one.
   * - 0x040 + 4w
     - ``STAGE0`` to ``STAGE7``
     - RW
     - 0
     - bits 32w + 31 to 32w of the reference word, w = 0 to 7
   * - 0x080
     - ``ACCEPTED``
     - RO
     - 0
     - [15:0] accepted samples
   * - 0x084
     - ``DROP_BACK_TO_BACK``
     - RO
     - 0
     - [15:0] samples dropped by rule 2
   * - 0x088
     - ``DROP_CLOSE``
     - RO
     - 0
     - [15:0] samples dropped by rule 3
   * - 0x08C
     - ``DROP_CHANNEL``
     - RO
     - 0
     - [15:0] samples dropped by rule 1
   * - 0x090
     - ``SYNC_EVENTS``
     - RO
     - 0
     - [15:0] syncs declared in search, counted when the sync word is formed, also if the FIFO
       then drops it. Restart sync words are not counted.
   * - 0x094
     - ``FIFO_DROP_SYNC``
     - RO
     - 0
     - [15:0] sync words dropped at a full FIFO
   * - 0x098
     - ``FIFO_DROP_SYMBOL``
     - RO
     - 0
     - [15:0] symbol words dropped at a full FIFO

Unused bits read as 0. The counters run in ``clk_core``, are cleared by the core reset and wrap at
65536. A read returns a value that the counter held at most three ``hclk`` cycles before the
read's address phase, never a mix of two values, except in the ``hclk`` cycles in which a core
reset clears the counter, when a read can return any value.

Error responses
---------------

The following transfers get a two-cycle ERROR response (first cycle ``hreadyout`` 0 and ``hresp``
1, second cycle ``hreadyout`` 1 and ``hresp`` 1) and have no effect:

* an offset that is not in the register map,
* ``haddr[1:0]`` not 0, or ``hsize`` not 3'b010,
* a write to a read-only register,
* a COMMIT write with a channel (``hwdata[6:0]``) of 80 or higher,
* a COMMIT write while ``STATUS[0]`` is 1 in its data phase.

A COMMIT write that gets ERROR for one of the last two reasons has one wait state (``hreadyout``
0, ``hresp`` 0) before it.

A COMMIT write that has started also ends in ERROR if the core enters reset while it waits. The
reset has then disabled all channels, whether or not the commit reached the core, so software must
commit the channel again after the reset. ``hrdata`` is not defined in an ERROR response.

The exception is a core reset that enters in the last three ``hclk`` cycles and one ``clk_core``
cycle of the transfer, counted back from the edge that ends it. The slave decides the response at
the edge before the end from its synchronized copy of the reset report, which shows the report as
it stood two edges earlier, and the report rises one ``clk_core`` cycle after the core enters
reset. Such a reset can end the COMMIT with OKAY. The commit had then been applied before the
reset, because the core acknowledges only a commit that it has applied, and the reset has disabled
the channel again like every other channel. ``STATUS[0]`` reads 1 after such a transfer, so
software learns of the reset there.

Commit
------

A commit writes a channel's reference word and enable bit into the core. Software writes
``STAGE0`` to ``STAGE7`` in any order and then writes ``COMMIT`` with the channel and the enable
bit. The COMMIT write holds ``hreadyout`` low while the ``hclk`` side and the core complete a
four-phase handshake through two-flop synchronizers in each direction, and ends with OKAY. After a
core reset the core takes no request until the slave has seen that reset, so a commit that the
slave aborts with ERROR is never applied after the reset. The
number of wait states depends on the phase of the two clocks and is about 8 to 12 ``hclk``
cycles. No read can see ``STATUS[1]`` at 1 during a COMMIT, because the slave holds the bus for
the whole handshake. It reads 1 only in the ``hclk`` cycles after ``hresetn`` has abandoned a
COMMIT, while the core clears its half. The staging registers keep their values
after a commit, so a second channel with a similar reference needs only the changed words
written again.

In the core, a commit to channel c does the following in one ``clk_core`` cycle:

* writes the staged word into the reference macro of channel c,
* sets the enable flop of c to the committed enable bit,
* clears the state-valid flop of c, so the channel restarts its search from zero carrier and
  tracker state,
* kills the samples of c in the pipeline, which then writes nothing back and emits no word.

Words of c already formed, in the output register or the FIFO, are still delivered.

A commit with enable 0 disables the channel, and it also writes the staged word.

Reference word
--------------

Software builds one 256-bit reference word per channel. ``model/reference.py`` builds it from a
64-bit sync word.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [3k+2:3k]
     - ``r(k)``, k = 0 to 63: expected phase of window position k in multiples of pi/4. Position 0
       is the last symbol of the sync word, position 63 the first.
   * - [207:192]
     - ``threshold``: detection floor, unsigned. The best-bin metric must reach it.
   * - [230:221]
     - ``ratio``: detection ratio, unsigned, in units of 1/256. The best-bin metric must also reach
       ``(ratio x S + 31) >> 5``, where S is the root of the window energy defined in the
       specification.
   * - [219:208]
     - packet length in symbols after the sync (0 means 4096)
   * - [220]
     - modulation: 0 GFSK, 1 differential 8-PSK
   * - [255:231]
     - reserved, stored as written and ignored

The phase path is the sync word's GFSK phase at the end of each symbol, rounded to the
eight-phase grid. A multiple of pi/2 added to all ``r(k)`` does not change the metric. The
reference builder's defaults are a ratio of 189 and a floor of 110 (specification, Signal-relative
threshold).

For example, ``r(10)`` occupies bits 32 to 30, so its two low bits are ``STAGE0[31:30]`` and its
high bit is ``STAGE1[0]``. The threshold is ``STAGE6[15:0]``, the packet length
``STAGE6[27:16]``, the modulation ``STAGE6[28]`` and the ratio ``STAGE6[31:29]`` with
``STAGE7[6:0]`` (its low three bits in ``STAGE6``). Channel 5 is stored in reference macro 1 at
word 2.


Resets
======

A reset of one domain alone affects the ports as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Core side and link
     - AHB side
   * - ``rst_core_n`` low
     - Samples are ignored and count nothing. The pipeline empties, ``out_valid`` falls (also with
       ``out_ready`` low and a word held), the FIFO empties, all channels are disabled and its state
       marked invalid, and the timestamp and status counters clear. Macro contents are kept.
     - Registers keep working. ``STATUS[0]`` reads 1 (see below). A COMMIT write gets ERROR.
       Counters read 0 once their cleared value has crossed.
   * - ``hresetn`` low
     - The core keeps demodulating with the enables and references it has. The core half of the
       commit handshake and the core reset report are cleared two ``clk_core`` edges later.
     - The slave registers take their reset values. ``hreadyout`` is 1 and ``hresp`` 0, and no
       transfer is accepted.

``rst_core_n`` is asserted and released through two ``clk_core`` edges. It must be held low for
at least two ``clk_core`` cycles. The core enters reset at the second ``clk_core`` edge at which
``rst_core_n`` is sampled low. At the next edge ``out_valid`` falls and the pipeline and FIFO
empty, so a word offered before that edge can still be taken at it. Let E1 be the first
``clk_core`` edge after ``rst_core_n`` rises. The core leaves reset after E2, and the first
sample that can be accepted is the one captured at E3, that is offered in the cycle that ends
with E3. A sample captured at E2 is ignored. When ``test_mode`` is 1 the synchronizer is
bypassed, and a sample captured at E1 can be accepted.

The core reports each reset to the slave through a register that rises at the ``clk_core`` edge
after the core enters reset and stays high until the slave has seen it. A read whose address phase
is sampled at the fourth ``hclk`` edge after that ``clk_core`` edge returns ``STATUS[0]`` = 1,
because the first ``hclk`` edge may miss the change, the next two pass it through the
synchronizer, and the read samples it at the fourth. If a read of ``STATUS`` in every cycle has
already returned 1 after the core entered reset, the later ones may return 0, since a reset that
enters while the previous one is still reported is reported together with it. ``STATUS[0]``
returns to 0 once the core has left reset and the slave's copy of the report has gone back to the
core. A reset that enters in the few ``hclk`` cycles after that, while the copy is still falling,
is reported when it has fallen, at most three ``hclk`` cycles and three ``clk_core`` cycles later
than above.

``hresetn`` is sampled at ``hclk`` edges. The first transfer accepted after it is the one whose
address phase is sampled at the first ``hclk`` edge at which ``hresetn`` is 1, so a master can
start a transfer in the first cycle after release. ``hresetn`` low at a single ``hclk`` edge is a
full bus reset. A read in the first cycle after it returns 0 from ``STAGE0`` to ``STAGE7`` and
``COMMIT``, although the core can still apply a commit that the reset interrupted from the values
staged before it. The bus reset also drops the report of a core reset that has already ended, so
``STATUS[0]`` shows a core reset after a bus reset only if the core is still in reset after the
second ``clk_core`` edge at which ``hresetn`` is sampled high.

After a core reset software must commit every channel it wants enabled, once ``STATUS[0]`` reads
0. The references stored before the reset can be kept by committing with the same staged word.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ``in_valid`` in two consecutive cycles
     - The second sample is dropped by rule 2 if the first was accepted, and evaluated normally if
       the first was dropped.
   * - Two samples of one channel fewer than 32 cycles apart
     - The later one is dropped by rule 3 if the earlier one was accepted.
   * - Commit and a datapath read of the same reference macro in one cycle
     - The read goes first and the commit waits one cycle. No sample ever sees a mix of old and new
       reference, because samples of the channel already in the pipeline are killed and later
       ones read after the write. Samples of other channels are not affected, so the order is free.
   * - Commit and an accepted sample of the same channel in one cycle
     - The sample is killed. Its acceptance was decided with the old enable, and it is still
       counted in ``ACCEPTED``.
   * - Commit to a channel that is tracking
     - Its in-flight samples are killed and emit no word. Words of the channel already formed, in
       the output register or the FIFO, are still delivered. The next accepted sample starts a new
       search with zero carrier and tracker state. No sync is declared before the 253rd accepted
       sample after the commit, when the window of the deciding phase holds 64 symbols received
       since the commit, so a stale history cannot cause a sync.
   * - Commit while the core is in reset
     - ERROR, nothing is applied.
   * - Core reset while a commit waits
     - ERROR, or OKAY if the reset enters in the last three ``hclk`` cycles and one ``clk_core``
       cycle of the transfer (see Error responses). The channel is disabled by the reset in any
       case.
   * - COMMIT in the first ``hclk`` cycle after ``hresetn`` while the core leaves reset
     - ERROR with nothing applied, if the slave sees the core's reset report during the commit.
       Otherwise OKAY, with the commit applied after the core reset. The transfer never hangs.
   * - ``hresetn`` during a commit
     - The AHB transfer is abandoned. The commit is applied in the core once, with the values
       staged before the reset, or not at all.
   * - Second COMMIT or STAGE write during a commit
     - Cannot happen. The slave holds ``hreadyout`` low until the commit ends, so the next transfer
       waits.
   * - FIFO full when a new word arrives
     - The new word is dropped and counted by kind. Held words are kept in order.
   * - Sync word and symbol word from one sample
     - Cannot happen. A sample produces at most one word.
   * - Counter read while the counter changes
     - The read returns either value, except while a core reset clears the counter (see Register
       map). Order is free.
