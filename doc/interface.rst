Mawlamyine-EMS interface
========================

The block settles tagged word operations for one DDR5-6400 channel. It takes
operations from the mesh stop, answers each with exactly one response, and
moves whole lines to and from the channel scheduler. A register port on its
own clock gives configuration, the error log and counters. This document gives
everything that is seen at the ports, in enough detail to verify the block
from it.

Memory model
------------

Memory is an array of 64-bit words with a 34-bit word address. Every word
carries a 4-bit tag.

.. list-table:: Tag bits
   :header-rows: 1

   * - bit
     - name
     - meaning when set
   * - 0
     - full
     - the word holds a value (full/empty synchronization)
   * - 1
     - forward
     - the word holds a forwarding pointer in its bits 33:0
   * - 2
     - trap
     - every unprivileged operation on the word is refused with a trap
   * - 3
     - waiters
     - threads wait on the word; its bits 7:0 hold the head of its waiter chain

Eight consecutive words form a line, so the line address is the word address
bits 33:3 (31 bits). A line is stored in the channel as one 640-bit beat, two
codewords of four words each. The block caches tags and keeps recently used
lines resident, so the state seen through the mesh port is the only state that
software may rely on. Memory seen at the scheduler port is brought up to date
by write commands, at the latest when the line is evicted.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - function
   * - ``mclk``
     - 1.25 ns, the channel controller clock; every port except the register port
   * - ``rclk``
     - 10 ns, the register port clock, asynchronous to ``mclk``
   * - ``mrst_n``
     - active low, asynchronous assertion; resets the ``mclk`` domain
   * - ``rrst_n``
     - active low, asynchronous assertion; resets the ``rclk`` domain

Each reset is taken through a two-flop synchronizer and two further flops in
its own domain, so the logic is held in reset from the third rising edge of
its clock after the reset falls until the fourth rising edge after it rises.
Minimum lengths, with both clocks running:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - reason
   * - ``mrst_n``
     - 40 ns (32 ``mclk`` cycles)
     - three ``mclk`` edges to take hold, and four ``rclk`` edges so that the
       register port sees the ``mclk`` domain in reset and withholds
       ``reg_ack``
   * - ``rrst_n``
     - 60 ns (6 ``rclk`` cycles)
     - three ``rclk`` edges to take hold, then time for the ``mclk`` side to
       see the cleared request and return its acknowledge to zero

``mrst_n`` is the channel reset. The scheduler is reset with it, so no beat of
a command issued before the reset arrives after it, and the block keeps no
operation, line or response from before it. The scheduler and the mesh stop
must not be reset apart from ``mrst_n``.

Mesh request port
-----------------

Valid/ready on ``mclk``. A transfer happens at a rising edge where
``mreq_valid`` and ``mreq_ready`` are both high. ``mreq_data`` must be stable
while ``mreq_valid`` is high and not yet accepted, and ``mreq_valid`` must stay
high until the transfer.

.. list-table:: Request packet (``mreq_data``)
   :header-rows: 1

   * - bits
     - field
     - use
   * - 63:0
     - data
     - store value, fetch-add operand, privileged write value
   * - 97:64
     - address
     - word address
   * - 101:98
     - opcode
     - see the operation table
   * - 123:102
     - thread
     - thread ID, returned in the response
   * - 129:124
     - request
     - request ID, returned in the response
   * - 130
     - wait
     - load-when-full only: wait on an empty word instead of retrying
   * - 131
     - consume
     - load-when-full only: leave the word empty after reading it
   * - 132
     - privileged
     - the thread may use privileged opcodes
   * - 136:133
     - tag operand
     - privileged write: the new tag (bit 3 is ignored)
   * - 143:137
     - reserved
     - ignored

``mreq_ready`` is low during reset, during the tag-cache sweep that follows
every ``mrst_n`` (256 cycles), and while the retry queue or the response queue
lacks room for another operation. It also falls for a few cycles when
accepted requests wait at the tag pipe's input, which gives its issue slot to
re-decisions, tag-cache allocations, the chain walker and the replay queue
first, and holds mesh
operations back while no tracker entry may be claimed for them, a ``SCRUB``'s
cancels are under way, or the replay queue ahead of the tag pipe has no
place left for them.
At most ``TRACKER_ENTRIES`` (44) event tokens and 40 wake tokens of the
chain walker are out to mesh operations. A plain operation holds an event
token, and a store-when-empty a wake token as well, from its issue until it
is decided on known tags, which for a line whose read is out comes after the
read beat, and for a forward or a waiting load until the forwarded operation
is decided or the waiter's record is written. A store-when-empty that wakes
keeps its wake token until its chain's walk starts. An operation that finds
the tokens out issues without them. It is decided as usual when it keeps no
token (a refusal, a tag read, an answer with poison, hop limit or pool
full, or an action that brings no event), and otherwise waits in the replay queue (six
places) until its tokens are free, and every later request on its line waits
there behind it.
After ``mrst_n`` rises, ``mreq_ready`` rises within 270 ``mclk`` cycles when
the mesh response port is free.

Mesh response port
------------------

Valid/ready on ``mclk``. ``mrsp_valid`` stays high with ``mrsp_data`` stable
until the response is taken. Exactly one response is given for every accepted
request, except for requests lost to ``mrst_n``, waiting loads whose waiter
records are lost to an uncorrectable error, and waiting loads on a word whose
line is poisoned before they are woken (see Waiting and waking).

.. list-table:: Response packet (``mrsp_data``)
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - data
   * - 85:64
     - thread ID of the request
   * - 91:86
     - request ID of the request
   * - 95:92
     - status

.. list-table:: Status codes
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - ok
     - completed
   * - 1
     - retry
     - refused, the word is not in the required state; try again later
   * - 2
     - trap
     - refused, the word has its trap bit set
   * - 3
     - hop limit
     - the operation met more forwarding pointers than the hop limit allows
   * - 4
     - poison
     - the line had an uncorrectable error; its contents are lost
   * - 5
     - illegal
     - undefined opcode, or a privileged opcode without the privileged flag
   * - 6
     - pool full
     - a waiting load found no free record in the waiter pool

For a response with status ok, the data field is the word's value before the
operation for load, load-when-full, fetch-add and privileged read, and the tag
in bits 3:0 for tag read. It is zero for every other response.

Operations
----------

.. list-table:: Opcodes
   :header-rows: 1

   * - code
     - name
     - privileged
   * - 0
     - load
     - no
   * - 1
     - store
     - no
   * - 2
     - load-when-full
     - no
   * - 3
     - store-when-empty
     - no
   * - 4
     - fetch-add
     - no
   * - 5
     - privileged read
     - yes
   * - 6
     - privileged write
     - yes
   * - 7
     - tag read
     - yes
   * - 8 to 15
     - undefined
     - answered with illegal

Every operation is settled against the word's tag in this order. The first
rule that applies gives the outcome.

1. An undefined opcode, or a privileged opcode without the privileged flag, is
   answered with illegal.
2. An operation on a poisoned line is answered with poison.
3. Privileged operations skip rules 4 and 5.
4. If the forward bit is set, the operation is forwarded: it is performed again
   on the word whose address is in bits 33:0 of this word, with everything else
   unchanged. An operation that has already followed as many pointers as the
   hop limit (``HOP_LIMIT``) is answered with hop limit instead. Forwarding
   changes nothing at the forwarding word.
5. If the trap bit is set, the operation is answered with trap.
6. The opcode's own rule:

.. list-table:: Opcode rules (F full, W waiters)
   :header-rows: 1

   * - operation
     - condition
     - outcome
     - new value
     - new tag
   * - load
     - any
     - ok, old value
     - unchanged
     - unchanged
   * - store
     - W = 0
     - ok
     - data
     - unchanged
   * - store
     - W = 1
     - retry
     - unchanged
     - unchanged
   * - fetch-add
     - W = 0
     - ok, old value
     - old value + data, modulo 2\ :sup:`64`
     - unchanged
   * - fetch-add
     - W = 1
     - retry
     - unchanged
     - unchanged
   * - load-when-full
     - F = 1
     - ok, old value
     - unchanged
     - F cleared if consume is set
   * - load-when-full
     - F = 0, wait = 0
     - retry
     - unchanged
     - unchanged
   * - load-when-full
     - F = 0, wait = 1, a pool record free
     - waits (no response yet)
     - bits 7:0 = new chain head, other bits zero
     - W set
   * - load-when-full
     - F = 0, wait = 1, pool full
     - pool full
     - unchanged
     - unchanged
   * - store-when-empty
     - F = 0
     - ok
     - data
     - F set, W cleared; if W was set, every waiter of its chain in the pool is
       woken
   * - store-when-empty
     - F = 1
     - retry
     - unchanged
     - unchanged
   * - privileged read
     - any
     - ok, old value
     - unchanged
     - unchanged
   * - privileged write
     - W = 0
     - ok
     - data
     - bits 2:0 from the tag operand, W stays 0
   * - privileged write
     - W = 1
     - retry
     - unchanged
     - unchanged
   * - tag read
     - any
     - ok, tag in bits 3:0
     - unchanged
     - unchanged

Waiting and waking
~~~~~~~~~~~~~~~~~~

A waiting load-when-full is recorded in a waiter record in the waiter pool, a
region of memory of ``POOL_SIZE`` words starting at word address
``POOL_BASE``. Record *i* is the word at ``POOL_BASE + i``. The records of one
word form a chain whose head is in bits 7:0 of that word, newest first, so a
load of a word with waiters returns its chain head, and a store or fetch-add
on it is refused with retry. A record holds the thread ID, request ID and
consume flag of the waiting operation and the link to the next record. The layout of a record and which
free record is taken are implementation-defined, and software must not access
the pool words, through the mesh port or ``SCRUB``, while any word has
waiters.

When a store-when-empty fills a word that has waiters, every waiter of its
chain is woken: its load-when-full is performed again on the word, as a new
operation, and its record is freed. A woken load finds the word full and
completes, unless an operation that came between emptied it again, in which
case it waits again (or gets pool full). So a consuming load wakes one thread
for each store, and the other woken loads return to the chain. The order in
which woken loads are performed is free.

With ``POOL_SIZE`` zero (the reset value) every waiting load is answered with
pool full.

Only the records that the block has taken for waiting loads since the last
``mrst_n``, and not yet freed by a wake, hold waiters. A word can carry the
waiters bit while its chain head names no such record, for example a word
written to memory before ``mrst_n`` or a head at or above ``POOL_SIZE``. A chain
ends at the first head or link that names a record holding no waiter. So a
store-when-empty on such a word completes as on an empty word without waiters:
it answers ok, writes its data, sets F, clears W and wakes no thread. A waiting
load appended to such a word starts a chain that holds only the new waiters.
The block cannot tell a stale head from one that names a record taken since
``mrst_n`` for another word, so after ``mrst_n`` software must fill every word
that may still carry a waiters bit before it sets ``POOL_SIZE`` above zero, or,
where such a word has its trap or forward bit set and so can be neither filled
nor written, ``SCRUB`` its line.

A waiting load that is answered with poison, because the read of its line
brought an uncorrectable error, does not wait, and its record is free again
once it is answered.

A waiter record in a line with an uncorrectable error is lost. The walk of its
chain ends at that record, and the loads waiting in it and in the records
behind it get no response. Their records may stay taken until ``mrst_n``, so
``POOL_FREE`` can be short by that many. Wakes of other words are not held up.

Once the block has read a pool line with an uncorrectable error, it takes no
record in that line until the line is filled again without one (a read that
comes back clean, or a ``SCRUB`` of the line) or ``POOL_BASE`` is written. A
waiting load accepted two or more cycles after the read beat that brought the
error takes a record in another line, or is answered with pool full when none
is free there. ``POOL_FREE``
still counts the free records of such a line.

A ``SCRUB`` cancels the waits on the words of its line before it clears the
line. Each waiting load is performed again as a load-when-full without
waiting, and its record is freed. It finds the word empty and is answered with
retry, unless an operation that came between filled the word. These answers
usually follow the acknowledge, since the scrub goes ahead of the reissued
loads. To find the loads the block issues a read of the line ahead of the
acknowledge, as for any operation on it, unless it holds the line or holds it
as poisoned. The read may still wait at the command port, and its beat be
out, at the acknowledge.

The chain head of a word with waiters is lost when its line is poisoned (the
line was written back and read again with an uncorrectable error). The loads
waiting on that word then get no response, also after a ``SCRUB`` of the line,
and their records stay taken until ``mrst_n``, unless the error was transient
and the line reads clean after it has left the tag cache, with no ``SCRUB`` in
between, which brings the chain head back. The head may sit in the bad
codeword, so the words of a poisoned line are not used, and the block keeps no
other copy of a chain head.

Ordering
~~~~~~~~

Requests that meet on one word, line or resource settle as below. The last
column names the bench run (``+test=NAME``) whose checks cover the outcome.

.. list-table:: Meeting requests
   :header-rows: 1
   :widths: 30 45 25

   * - requests
     - outcome
     - shown by
   * - mesh operations on one line
     - take effect in the order in which they were accepted, and back-to-back
       operations on one word each see the effect of the one before, with no
       gap between them
     - ``review`` (every pair of nine operation kinds on one word, with the
       line's tags cached or not and its fill outstanding), ``ops``,
       ``random``
   * - their responses
     - may leave in any order
     - every run (responses are matched by thread)
   * - mesh operations on different lines
     - may take effect in any order
     - ``random``
   * - a forwarded operation or a woken load, and other operations on its
       target word
     - the forwarded or woken operation takes effect when it is performed
       again, in any order relative to the others
     - ``chain``, ``random`` (forwarding words), ``ops``
   * - waiting loads that meet the last free waiter records
     - each takes a record when it is performed, and one performed while no
       record is free is answered with pool full; which load gets the last
       record follows the order in which they take effect (acceptance order
       on one line, any order across lines)
     - ``pool_fill`` (ten records and eleven waiting loads on eleven lines
       that the block holds, one a cycle, after six have waited, and two
       cycles apart)
   * - a register write and mesh operations
     - operations accepted after its acknowledge see the write, and those
       accepted before may see the old or the new value
     - ``chain`` and ``ops`` for operations accepted after the acknowledge,
       and ``recovery`` for a load accepted just after a ``SCRUB``
       acknowledge while the line's poisoned beat is still out; none for
       those accepted before
   * - ``SCRUB`` and operations on its line accepted before its acknowledge
     - take effect before the scrub's cancel of their word, between that
       cancel and the scrub's clearing of the line, or after the clearing, and
       on a poisoned line they may be answered with poison
     - ``recovery`` for the poison answers (``SCRUB`` during the drain of 24
       parked loads), and ``scrub_cancel_gap`` for waiting loads sent to the
       line's eight words while the cancels wait for room in the retry queue
       (each answered once, with retry or after a later store-when-empty)
   * - ``SCRUB`` of a line whose read is out
     - acknowledged without waiting for the beat, performed after the fill in
       the line's order
     - ``recovery``
   * - ``SCRUB`` of a line with waiting loads
     - each waiting load is answered once (see Waiting and waking)
     - ``recovery`` (loads waiting on two words, with the line held, with only
       its tags held, and with neither)
   * - ``SCRUB`` of a line that the block does not hold, while every tracker
       entry is in use
     - acknowledged once an entry is free
     - ``recovery``
   * - a write that clears a counter and an event that it counts, in one
       cycle
     - the clear wins, and the event is not counted
     - ``regport``, as far as the ports show it (next row)
   * - a write that clears a counter, and events that it counts while the
       write is in flight
     - the counter then holds every event after the write's acknowledge and
       none from before its request. Of the events in between, it holds
       those after the cycle in which the clear takes effect.
     - ``regport`` clears ``RESPONSES``, ``ECC_CORRECTED`` and
       ``ECC_UNCORRECTED`` three times each while their events come in
       nearly every cycle. The ports do not show the cycle of the clear, so
       the run checks only the bounds set by the request and the
       acknowledge.
   * - errors in both codewords of one beat
     - each codeword is counted, and ``ECC_LAST`` is written once, with bit 31
       set if either codeword was uncorrectable
     - ``ecc``, exactly, for two corrected codewords, two uncorrectable
       codewords, and a corrected codeword beside an uncorrectable one

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The block accepts one operation per cycle and moves one line per cycle over the
read and write beat ports together. With ``TRACKER_ENTRIES`` at 44, as
delivered, the scheduler returning reads 24 cycles after the command and the
response port free, it sustains at least 990 operations per 1,000 cycles, as
a mean over at least 10,000 cycles of steady traffic, on resident lines (up to
``TRACKER_ENTRIES`` - 7 lines, at most four of them in one tag-cache set, line
address bits 7:0), on one word, and on distinct lines whose tags are cached,
and at least 990 lines per 1,000 cycles for
stores on distinct cached lines. An operation that hits the tag cache and is
refused (retry or trap) leaves the response port at most 8 cycles after the
cycle in which it was accepted, unless other work contends for the tag pipe or
the response port meanwhile (re-decisions, tag-cache allocations and chain
walker operations take the tag pipe's issue slot first), an earlier
operation on its line waits for the line's read, which may poison the line,
or an earlier operation on its line waits in the replay queue, or the replay
queue holds the six operations that it has room for.

Scheduler ports
---------------

Command port (valid/ready on ``mclk``):

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``scmd_valid``, ``scmd_ready``
     - handshake
   * - ``scmd_write``
     - 1 for a write of the whole line, 0 for a read
   * - ``scmd_addr[30:0]``
     - line address
   * - ``scmd_id[5:0]``
     - tracker entry that issued the command, 0 to 43

Read beat port (``mclk``, no ready): ``srb_valid``, ``srb_id``, ``srb_data``.
Write beat port (valid/ready on ``mclk``): ``swb_valid``, ``swb_ready``,
``swb_data``.

The scheduler's duties:

- Every read command is answered by exactly one read beat, with ``srb_id``
  equal to the command's ``scmd_id``, one or more cycles after the command was
  accepted. Reads of different lines may return in any order. The block
  always takes a beat, because it issues a read only when its buffer slot is
  reserved.
- Write beats are the data of write commands, in write-command order. The
  block raises ``swb_valid`` for a write beat only after that write command has
  been accepted, and the scheduler may hold ``swb_ready`` low for any time.
- Commands to one line are performed in command order. A read issued after a
  write of the same line returns the written data.

Commands of different tracker entries that wait together are issued in
round-robin order of ``scmd_id``, starting after the last command issued, so
no command waits behind more than one command of each other entry (``review``
run). A write command also waits, outside this order, while more than 40
accepted write commands have beats that the block has not yet read out of its
line buffer, for example while ``swb_ready`` is held low, so up to 48 accepted
write commands can wait for their beats at the port.

A write beat carries the line, data and tags, as it stood between two
operations in the order in which they took effect on that line. A line is
written to memory only when an operation has written one of its words or tags
since it was read, or after ``SCRUB``. An operation writes its word when its
outcome stores a value (store, fetch-add, store-when-empty and privileged
write answered ok, a waiter append, a waiter wake) or changes the word's tag;
it counts even when the value written equals the old one, so a fetch-add of
zero makes the line dirty, as a store in a write-back cache does. Loads,
retries, refusals and forwards write nothing.

The block never has two reads of one line outstanding, and never issues a read
of a line whose write command has not yet been accepted. The bench's scheduler
fails either order in every run.

Beat format
~~~~~~~~~~~

.. list-table:: ``srb_data`` and ``swb_data``
   :header-rows: 1

   * - bits
     - field
   * - 64\ *w* + 63 : 64\ *w*
     - word *w* of the line, *w* = 0 to 7
   * - 512 + 64\ *k* + 15 : 512 + 64\ *k*
     - tags of words 4\ *k* to 4\ *k* + 3 of codeword *k*, word 4\ *k* + *j*
       in bits 4\ *j* + 3 : 4\ *j*
   * - 512 + 64\ *k* + 53 : 512 + 64\ *k* + 16
     - reserved, written as zero and covered by the code
   * - 512 + 64\ *k* + 63 : 512 + 64\ *k* + 54
     - check bits of codeword *k*

Codeword *k* protects 310 bits, numbered 0 to 309: bits 0 to 255 are words
4\ *k* to 4\ *k* + 3 (word 4\ *k* + *j* bit *b* is bit 64\ *j* + *b*), bits
256 to 271 are its tags and bits 272 to 309 the reserved field. The code is a
Hsiao single-error-correcting, double-error-detecting code with 10 check bits.
Protected bit *i* has the column H\ :sub:`i`: for *i* < 120, the *i*-th 10-bit
value of weight 3 in increasing numerical order; for 120 <= *i* < 310, the
(*i* - 120)-th 10-bit value of weight 5 in increasing numerical order. Check
bit *j* has the column 2\ :sup:`j`. The check bits are the XOR of the columns
of all protected bits that are 1.

On a read beat the syndrome is the received check bits XOR the check bits
computed from the received protected bits. A zero syndrome is clean. A
syndrome equal to one column is a single-bit error in that bit, which is
corrected and counted. Any other syndrome is an uncorrectable error: the line
is poisoned, counted, and every operation on it is answered with poison until
software clears it through ``SCRUB``, or until the line leaves the tag cache,
after which its next read is checked again. A line whose tag-cache set has all
four ways held by other lines in the block is not placed in the tag cache, so
its poison ends once the operations waiting for its read are answered. A
poisoned line is never written back.

``SCRUB`` reads the line from the channel only to find waiting loads, with the
read issued ahead of its acknowledge (see Waiting and waking), and an error in
that read is counted as in any other, possibly after the acknowledge. Beyond
that count, an uncorrectable error that stays in memory is not met again after
the acknowledge: from then on the line reads as eight zero words with
zero tags, no poison answer and no count in ``ECC_UNCORRECTED`` follows from
it, and the line's next write command, which always comes since the scrubbed
line is dirty, overwrites the bad codewords.

Register port
-------------

A four-phase request and acknowledge on ``rclk``. The requester drives
``reg_write``, ``reg_addr`` and ``reg_wdata``, then raises ``reg_req``, and
holds all of them stable until ``reg_ack`` is high. The block performs the
access and raises ``reg_ack``, with ``reg_rdata`` valid for a read while
``reg_ack`` is high. The requester then lowers ``reg_req``, and the block lowers
``reg_ack``. The next request may be raised once ``reg_ack`` is low.
``reg_ack`` rises within 8 ``rclk`` cycles of ``reg_req``, except for a
``SCRUB`` that waits for a tracker entry or for the other conditions given
under Registers.

``reg_addr`` is a byte address. Registers are 32 bits wide, on 4-byte steps.
Reads of other addresses return zero and writes to them are ignored. Unused
bits of a register read as zero and are ignored on writes. A read returns the
register's value in one ``mclk`` cycle between the request and the
acknowledge.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - read
     - 0x454D5301
     - block identifier
   * - 0x004
     - ``STATUS``
     - read
     - 0
     - bit 0: ready (the sweep after reset is done); bits 13:8: tracker
       entries in use
   * - 0x008
     - ``HOP_LIMIT``
     - read/write
     - 8
     - bits 3:0: most forwarding pointers an operation may follow
   * - 0x00C
     - ``POOL_BASE_LO``
     - read/write
     - 0
     - waiter pool base word address, bits 31:0
   * - 0x010
     - ``POOL_BASE_HI``
     - read/write
     - 0
     - waiter pool base word address, bits 33:32 in bits 1:0
   * - 0x014
     - ``POOL_SIZE``
     - read/write
     - 0
     - bits 8:0: number of pool records, 0 to 256 (larger values must not be
       written)
   * - 0x018
     - ``POOL_FREE``
     - read
     - 0
     - bits 8:0: pool records not taken, including free records that a pool
       line with an uncorrectable error holds back (see Waiting and waking)
   * - 0x01C
     - ``SCRUB``
     - write
     - 
     - a write of a line address in bits 30:0 (bit 31 is ignored) clears that
       line's poison: the line becomes eight zero words with zero tags, and is
       written to memory. Loads waiting on its words are answered with retry,
       usually after the acknowledge. Reads return zero.
   * - 0x020
     - ``ECC_CORRECTED``
     - read, write clears
     - 0
     - codewords with a corrected single-bit error (saturating)
   * - 0x024
     - ``ECC_UNCORRECTED``
     - read, write clears
     - 0
     - codewords with an uncorrectable error (saturating)
   * - 0x028
     - ``ECC_LAST``
     - read
     - 0
     - the last read beat with an error: bit 31 set when a codeword was
       uncorrectable; bits 30:0: its line address
   * - 0x02C
     - ``RESPONSES``
     - read, write clears
     - 0
     - responses sent (wraps)
   * - 0x030
     - ``SCRATCH``
     - read/write
     - 0
     - no function

``POOL_BASE``, ``POOL_SIZE`` and ``HOP_LIMIT`` may be changed only while no
word has waiters and no operation is in flight. ``SCRUB`` of a line that is
not poisoned also zeroes it. A write to ``SCRUB`` is acknowledged once the block
has taken the scrub, which takes longer than other accesses while every tracker
entry is in use, while the chain walker's wake tokens are out, while fewer
than 60 of the retry queue's places are free, and during the tag cache's
sweep after ``mrst_n``. A request that follows a ``SCRUB`` cut short by
``rrst_n`` waits until the block has taken that scrub. Every register is held
in the ``mclk`` domain, so ``mrst_n`` resets them all and ``rrst_n`` none.

Resets and transfers in flight
------------------------------

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``mrst_n`` alone
     - Every operation accepted before the reset took hold is lost without a
       response, every line held in the block is lost, and ``mrsp_valid``,
       ``scmd_valid`` and ``swb_valid`` fall. Every register returns to its
       reset value. ``reg_ack`` is not raised while the ``mclk`` domain is in
       reset. A register transfer caught by the reset is carried out after it
       ends, on the reset register values, unless its acknowledge had already
       reached the ``rclk`` side.
   * - ``rrst_n`` alone
     - ``reg_ack`` falls and the registered request is cleared, so the
       ``mclk`` side ends its half of the handshake. A write in flight may or
       may not have taken effect; a read in flight returns nothing. Mesh and
       scheduler traffic goes on undisturbed.
   * - both
     - as for ``mrst_n``, except that a register transfer caught by both
       resets takes no effect and gets no ``reg_ack``. The register port
       starts idle.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``scan_en``
     - shift enable; also holds every SRAM enable off and opens every clock gate
   * - ``scan_mode``
     - test mode; bypasses the reset synchronizers so the resets are driven from
       the pins
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16 chains: chains 0 to 14 on ``mclk``, chain 15 on ``rclk``

In functional use ``scan_en`` and ``scan_mode`` are held low, and every
``scan_out`` is then held low. The order, length and inversion of each chain
are set by the layout and delivered with it (integration notes, Scan).
