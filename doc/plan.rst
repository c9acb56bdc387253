Mawlamyine-EMS plan
===================

Mawlamyine-EMS is the tagged-word memory-semantics controller for one DDR5-6400
channel of the graph processor. Every 64-bit word of memory carries a 4-bit tag
(full, forward, trap, waiters), so that threads can synchronize on single words
without locks. The block takes word operations from the mesh stop, settles each
against its word's tag, moves whole lines to and from the channel scheduler, and
answers every operation with exactly one response. It is one flat block, ``ems``,
with 14 SRAM macros, closed in ASAP7 on a seven-metal stack (M1 to M7) at
800 MHz. The behaviour seen at the ports is specified in the interface document
(*Mawlamyine-EMS interface*); this document is the implementation plan.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - function
     - storage
   * - ``u_ingress``
     - mesh request pin register, two-entry skid buffer, request decode,
       ``mreq_ready``
     - flops
   * - ``u_tag_pipe``
     - issue arbiter, T0 issue, T1 tag read and way compare, T2 decide,
       T3 dispatch, next-state table
     - flops
   * - ``u_tag_cache``
     - 4 ways of 256 sets: line tags and word tags, tree pseudo-LRU state,
       post-reset sweep
     - 4 x fakeram7_256x34, 4 x fakeregfile_128x64, flops
   * - ``u_tracker``
     - ``TRACKER_ENTRIES`` in-flight lines, claims, line-buffer slot pool,
       tag-cache allocation, eviction, command port
     - flops
   * - ``u_retry_queue``
     - parked data actions and re-decisions, in arrival order per line
     - 2 x fakeregfile_128x64
   * - ``u_data_pipe``
     - dispatch queue of four, D0 read, D1 operand with forwarding, D2
       merge, fetch-add or extract, write and respond
     - flops
   * - ``u_line_buffer``
     - 128 line slots in two banks, port arbitration, fill hold register,
       codeword write buffer
     - 4 x fakeram7_64x256
   * - ``u_fill_path``
     - read beat register, SEC-DED decode in two stages, tag extraction,
       poison, zero line for a scrub
     - flops
   * - ``u_writeback_path``
     - write order FIFO, slot read, three held lines, SEC-DED encode, write
       beat register
     - flops
   * - ``u_chain_walker``
     - event and wake queues, forwarding, waiter append and wake, waiter
       pool map, scrub injection
     - flops
   * - ``u_response_queue``
     - merges responses from T3, D2 and the retry queue's poison drain,
       response credits, ``mrsp`` register
     - flops
   * - ``u_registers``
     - register port on ``rclk``, request/acknowledge crossing, configuration,
       error log, counters
     - flops

SRAMs sit behind wrappers (``ems_sram_linetag``, ``ems_regfile``,
``ems_sram_line``) that hold every macro enable off while ``scan_en`` is high.
Synchronizers are ``ems_sync`` and ``ems_reset_sync``. Clock gates are inserted
by synthesis on every register enable, as ICG cells whose test enable is
``scan_en``.

Geometry
--------

A word address has 34 bits. The line address is bits 33:3, the word in its line
bits 2:0, and the codeword bit 2. The tag-cache set is line address bits 7:0 and
the address tag bits 30:8 (23 bits). A line-tag entry holds the address tag in
bits 22:0, valid in bit 23 and poison in bit 24; the other bits are written as
zero. The word tags of a line take 32 bits, word *w* in bits 4\ *w* + 3 : 4\ *w*,
and one word-tag regfile row holds the two lines of sets 2\ *r* and
2\ *r* + 1.

A line-buffer slot has 7 bits. Its bank is bit 0 and its macro row bits 6:1.
Codeword *c* of slot *s* is stored in macro 2\ *b* + (*c* XOR *s*\ [1]) of bank
*b*, so the two codewords swap macros on alternate slots of a bank and traffic on
word 0 is spread over both macros.

Pipeline
--------

The issue arbiter sends one operation per cycle into T0, preferring
re-decisions from the retry queue, then a tag-cache allocation that needs a
slot of its own (Tag cache and sweep), then the chain walker, then the replay
queue, then the mesh. A
mesh operation issues only when a tracker entry can be claimed for it after the
claims of operations already in T1 to T3 and the chain walker's reserve of one
entry, and a new one only while the replay queue has a place for it (Chain
walker). The claim budget is
registered from the free entries and the claims in T0 to T2 of the cycle
before, which are those in T1 to T3 when the mesh operation issues.

- T0 presents the set to the four line-tag and four word-tag macros.
- T1 compares the four ways, selects the line's word tags, computes the
  next-state table of the operation for all 16 values of the addressed word's
  tag, and compares the line address with every tracker entry. The one-hot hit
  vector is registered into T2.
- T2 is the hazard stage and closes in one cycle. It corrects the registered
  hit vector for the entry claimed in T2 in the cycle before and for entries
  freed since. A hit selects that entry's word tags over the tag cache's. The
  tag then selects the outcome and the new tag from the table. T2 writes the
  new tags into the tracker and into the word-tag macro in the same cycle, so
  the next operation on the same word sees them one cycle later. Outcomes are
  decided in T2 order.
- T3 sends refusals, poison answers and tag-only answers to the response
  queue, and data actions to the data pipe or to the retry queue.

An operation whose tags are known (a tag-cache hit, or a tracker entry whose
tags are valid and whose read is not outstanding) commits its outcome and new
tag in its first pass through T2 and is never decided again. An operation that
needs data or changes a tag, on a line with no tracker entry, claims one and
issues the read, whether or not the tag cache hit. An entry claimed on a
tag-cache hit is loaded with the cached tags and the operation's change, and
its tags are valid at once; a fill writes tags only into an entry whose tags
are not yet valid. An operation whose tags are not known parks for a
re-decision through T0 after the fill. An operation that hits an entry whose
read is outstanding parks in the same way, although the entry's tags are
valid, because the fill may still poison the data actions that wait for it.
Refusals and tag reads on that line are then answered after the fill, with
poison if the fill brings it, so no answer shows a tag change of an operation
that is answered with poison. Each entry holds a fill-wait bit from the read
request, at its claim or its reuse in place, until the fill, and T2 selects it
with the hit entry's other state. An operation on a line with parked
re-decisions parks behind them, so mesh operations on one line take effect in
acceptance order. A re-decision counts as parked from the
T2 decision that parks it until it is decided again in T2, including the
cycles in which it travels from the retry queue through T0 and T1.

A data action goes to the data pipe when its line is resident, nothing is
parked for the line and the dispatch queue has room. Otherwise it parks in the
retry queue, and is released to the data pipe in per-line order once the line
is resident, without passing the tag pipe again. The retry queue keeps one
linked list per tracker entry and releases one item per cycle, from any list.
Items drained for poison go first, then re-decisions, then data actions, each
class round robin over the lists. A list whose head is a parked woken load
sits out while no response credit is free for it (Responses and credits). A list's head pointer moves in the cycle
after its item is released, so one line gives at most one item every second
cycle. This keeps the release pick, the head select and the next-pointer
lookup out of one cycle.

- D0 asks the line buffer for one codeword. The dispatch queue ahead of it
  holds four actions.
- D1 takes the codeword from its macro or from the write buffer. When the
  action then in D2 writes the same codeword, D1 takes D2's result instead, so
  back-to-back fetch-adds on one word see each other.
- D2 merges a store, adds for fetch-add or extracts the old word, writes the
  codeword into the write buffer and sends the response, or the old value to
  the chain walker.

Tag cache and sweep
-------------------

The tag cache holds tags only and is written through: every tag change also
changes the line, which is marked dirty and written back with new check bits. A
line with a tracker entry is pinned in its way, and a fill whose set has four
pinned ways is not cached. A claim on a miss reserves its way in T1: the lowest
way that is neither valid nor pinned, else the set's tree pseudo-LRU way if it is
not pinned, else the lowest way that is not pinned. The macros are not cleared
by reset, so after every ``mrst_n`` the block writes zero into all 256 sets of
the four line-tag macros, with ``mreq_ready`` low, before it takes the first
request.

After a fill the tracker offers the line's tag-cache allocation, one at a
time. The allocation writes its line tag in the T0 slot of the line's first
re-decision, which hits its tracker entry and needs no tag-cache read, and that
re-decision writes the line's word tags, merged with its own change, in T2. A
fill with no re-decision waiting takes a T0 slot of its own for the line tag
and writes its word tags from T2 two cycles later. Only T2 writes the word-tag
macros, so their write port is claimed at most once a cycle.

Tracker, ownership and eviction
-------------------------------

Each entry holds the line address, its slot, the current word tags, the
tag-cache way that it holds or has reserved, and the bits tags-valid,
resident, dirty, evicting, write-pending and poison, with its age, a count of
parked re-decisions and a count of data actions in flight. Whether anything
else is parked for the line comes from the retry queue's lists. One entry owns a line from its read
command until the line's write command is accepted, or until it is dropped
clean. No second read of an owned line is issued.

Entries stay resident after their last operation, so hot synchronization lines
stay in the block. An entry is idle when it is resident with valid tags, has
nothing parked and no data action in flight, is not write-pending, evicting,
poisoned or waiting for its tag-cache allocation, and has not been used for
three cycles. Each entry has an age, cleared when it is used and stepped up to
7 by a free-running 16-cycle tick. While fewer than seven entries are free or
evicting, the tracker evicts one idle entry a cycle, chosen a cycle ahead from
the first class that has one: clean entries at least two ticks old, dirty
entries at least two ticks old, any clean entry, any dirty entry. Within a
class the lowest-numbered entry goes. This approximates least recently used,
but only tells entries used in the last 17 to 32 cycles from older ones.

A clean victim is freed at once. A dirty one is marked evicting and takes no
further data action or tag change: operations that would need one park as
re-decisions. Refusals and tag reads that hit it are answered from its tags,
which cannot change before the write command is accepted, unless a
re-decision is already parked for the line. Its write command is issued, and
at acceptance the write order FIFO receives the slot, the line's 32 tag bits
and the entry, and the entry ends. If operations parked on
it meanwhile, it is reused in place instead, with its address and slot, and a
new read command that the scheduler performs after the write.

When no eviction is wanted and the command port was idle in the cycle before,
a dirty idle entry at least four ticks old (49 to 64 cycles since its last
use) is written back early and stays resident. From that choice until its slot
has been read for the beat, it is write-pending: operations that would change
its data or tags park as re-decisions, and loads pass. The entry is clean from
the choice on, since nothing can change it before its beat is read. A beat is
therefore always a snapshot of the line between two operations. The write
order FIFO marks early writebacks, and only the slot read of a marked item
ends write-pending, because the entry of an evicted line may already hold
another line when its beat is read.

Line-buffer slots are allocated apart from entries. A slot is busy while an
entry holds it or a write beat in the write order FIFO still has to be read
from it, and it is free again only when neither holds. A claim takes a free
slot, alternating banks. A fill invalidates the write-buffer codewords of its
slot, so that codewords left from the slot's previous line are dropped before
the new line is used. A line reused in place keeps its slot while its old beat
waits, and its fill cannot come first, because the scheduler returns the new
read only after it has taken the write beat. The write order FIFO holds
``TRACKER_ENTRIES`` items, and the tracker issues no write command while fewer
than four places remain. Four write commands can lie between the pick and the
push: the one being picked, the command register, the acceptance stage and the
push itself. At most ``TRACKER_ENTRIES`` entries and as many beats hold slots, 88 of the 128
at 44 entries, so a claim always finds a free slot.

Line buffer ports
-----------------

Each macro serves one access a cycle. A fill writes both macros of its slot's
bank, and claims take slots in alternate banks. The data pipe reads one
codeword per operation. Its writes go through a write buffer of five codewords
that drains into idle macro cycles and forwards to every later read, so a run
of writing operations on one codeword costs one read, and each load reads its
macro. A writeback read takes both
macros of a bank for the write beat.

A D0 read takes its bank from a fill that arrives in the same cycle. The fill
then waits one cycle in a hold register of one line and its slot, and a held
fill always writes in the next cycle, ahead of every other access to its bank.
The two banks can take a fill each in one cycle, so the held fill and the next
one write together, and a new fill in the held fill's bank is held in its turn.
No fill is lost and the read beat needs no ready. The fill is reported to the
tracker on arrival. The first D0 read of a line follows that report by at
least two cycles, so it comes after the held write, and no read, D2 write or
writeback read may address a held slot.

Each bank serves the clients below, and each client yields to those named
beside it. An arriving fill yields to the D0 read, which a writeback read that
has waited may then take over, so the three never go round in a circle. A D0
read whose codeword is in the write buffer, or is written by the action in D1
or D2, needs no macro and is never refused for one. A codeword that D1 or D2
only reads gives no such skip.

.. list-table:: Bank arbitration
   :header-rows: 1

   * - client
     - yields to
     - longest wait
   * - held fill
     - nothing
     - none, it writes in the cycle after it arrived
   * - writeback read that has lost to a D0 read
     - a fill, held or arriving, in its bank
     - while fills take its bank
   * - D0 read
     - the held fill of its bank, and a writeback read that has lost to a
       D0 read before
     - one cycle for each held fill of its bank in a row, and one cycle for
       each such writeback read
   * - arriving fill
     - the held fill and the D0 read of its bank
     - one cycle in the hold register
   * - other writeback read
     - every fill and the D0 read of its bank
     - one D0 read, after which it goes ahead of the D0 read
   * - drain
     - every other client of its macro
     - until the macro is idle

A writeback read loses to a D0 read of its bank at most once. It is then
marked, and the next D0 read of that bank waits for it, so a load stream
cannot hold a write beat back. It still yields to every fill. Fills to one
bank come in consecutive cycles only as the scheduler returns reads, so the
wait ends when the reads outstanding in that bank have returned. On loads at
one line a cycle, a writeback read finds the D0 read in its bank, then the
held fill, and goes in the third cycle. The D0 read then loses two cycles,
one to the writeback read and one to the fill that it caused to be held.

No data is lost to a refusal. A refused D0 read stays at the head of the
dispatch queue and asks again in the next cycle. A refused writeback read stays
at the head of the write order FIFO, and its slot stays busy until it is read.
Its line cannot change meanwhile, because an evicted line takes no operation
before its next fill, which follows the beat read, and an early writeback keeps
its entry write-pending, so D2 never writes a slot that is waiting for its beat
read. The write buffer keeps the slot's newer codewords and the writeback read
takes them by forwarding, and the drain never writes a macro that a writeback
read or a fill takes in that cycle. A held fill always writes in the next
cycle, so the hold register never needs a second place.

A D0 read is granted only when the write buffer has room for the write in D2
if it takes a new place, the write in D1 and its own. Room counts the places
that are free or sure to drain in this cycle. A read refused for room gives
its macro to the drain in the next cycle, so a full write buffer always
drains, and D2 always finds a place.

Without the hold, a fill always won its bank. Reads run in fill order, and
fills alternate banks, so every gap in the fill stream put the reads back in
the fills' phase and cost D0 a cycle. With D0 busy in nearly every cycle of the
load stream, that held loads to 0.75 lines a cycle whatever the number of
entries.

ECC and poison
--------------

Each codeword protects 256 data bits, 16 tag bits and 38 reserved bits with the
10-bit Hsiao code given in the interface document. The fill path computes the
syndrome in its first stage, and corrects and classifies in its second. A
single-bit error is corrected and counted. A double-bit error poisons the line:
its line-tag entry is written valid with poison set, every later operation on
it is answered with poison from T3 while that entry stays in the tag cache, and
every operation already parked for it, data actions and re-decisions alike, is
drained from the retry queue and answered with poison. Only then are the
tracker entry and slot freed. The line is never written back. A write to
``SCRUB`` makes the line eight zero words
with zero tags through the chain walker's scrub operation, clears the poison,
and marks the line dirty. The scrub itself never issues a read, so an error
that stays in memory cannot poison the line again. A scrub that misses the
tracker (on a line that the tag cache holds as poisoned) claims an entry and a
slot without a read command, with zero tags, valid and dirty. When its parked
scrub action is released, the fill path writes the zero line into the slot in a
cycle without a read beat, as a fill does, which drops the slot's codewords
left in the write buffer, and the line tag is written again without poison.

The scrub is decided in T2 like a privileged write of the whole line, on a
poisoned entry as on any other, and it is never drained. A scrub that parks as
a re-decision keeps a kind of its own in the retry queue, so the drain stops at
it and sends it back to T2. Once the scrub is decided, a scrubbing flag of the
entry hides the poison from T2 and lets the line's later re-decisions through,
while the data actions decided before the scrub are still answered with poison.
The flag is set three cycles after the scrub's re-decision leaves the retry
queue, and the queue drains nothing in those cycles, so that the item behind
the scrub is not answered with poison. A fresh operation on a poisoned entry
with re-decisions pending parks behind them, since one of them may be a scrub.
The scrub start clears the poison, and the scrub's fill writes the line tag
again, which clears its poison bit in the tag cache.

A scrub action always parks, and its zero fill must never meet an action of
its line that was decided before it. The retry queue therefore releases it
only when the line is resident, its data actions in flight (counted by the
tracker from the cycle after release or dispatch until D2) number zero, and
no item of the line sits in the queue's output register, which the count does
not yet include. The actions decided before the scrub are ahead of it in the
line's list or already in flight, so every one has written the write buffer
before the scrub starts, and the fill drops those codewords.

The items behind the scrub wait for the zero fill itself. The scrub's start
clears the entry's resident bit, which only the zero fill's report sets again,
so until then the retry queue releases no data action of the line, T3 sends
none to the data pipe, and the entry is never idle, so it can be neither
evicted nor written back early. The zero fill may wait behind read beats for as
long as they come, and the line waits with it. A scrub that claims its entry
without a read makes the entry resident at the claim, so its scrub action can
be released. The slot then still holds its previous line, which only the zero
fill overwrites, and every later action of the line is parked behind the scrub.
The tracker asserts that no data action enters the data pipe and no entry is
evicted while its line is not resident.

The register block acknowledges a ``SCRUB`` write only when T2 has taken the
scrub, so every operation accepted after the acknowledge follows it. The walker
sends a scrub into T0 even when no tracker entry is free, because the cancels
ahead of it have brought its line into the tracker. Such a scrub counts no
claim.

Ahead of the scrub the walker sends a cancel to each of the line's eight
words, word 0 first. On a word with waiters a cancel clears the waiters bit and
swaps the chain head out of the word, as a wake does, and the walker walks the
chain with the waiting loads reissued without the wait flag, so each is
answered once. On any other word it reads the word. The data pipe answers no
thread for either. The cancel of word 0 waits for a free entry like any walker
operation, and since it is a data action it claims the line when the tracker
does not hold it, with a read unless the tag cache holds the line as poisoned.
The other cancels and the scrub then hit that entry, so they go without a free
entry. One of them that misses the tracker all the same (the line was evicted
meanwhile, or is poisoned and not held) claims nothing: a cancel is dropped,
and the scrub is refused unless the tag cache holds the poison, in which case
it claims as before. The cancels and the scrub leave the walker back to back,
and mesh operations do not issue between them, because the walker goes first
in T0, a walker operation that cannot claim holds the mesh out as well, and
the walker holds mesh operations from its first cancel until the scrub has
left it. A cancel may bring a wake, so it waits for a wake token (Chain
walker), and the cancels and the scrub also wait for room in the retry queue
(Responses and credits). If another walker operation comes between them (while
a cancel waits) or the scrub is refused, the walker starts again from the
first cancel.
So a scrub of a line that the block does not hold issues one read of it
before the acknowledge (its command may still wait at the port and its beat be
out then), and a bad line is met and counted once more, possibly after the
acknowledge. The cancels of a
poisoned line do nothing, and its waiting loads stay lost.

Chain walker
------------

The chain walker takes the results of data actions whose destination is the
walker and issues operations back into T0. It follows forwarding pointers,
counting hops against ``HOP_LIMIT`` (an operation that has used all its hops is
answered with hop limit from T3). It appends waiters: T2 takes the lowest free
pool record and swaps the word's data for the record number, and the walker
writes the record, linked to the old head, into the pool word. It wakes
waiters: a store-when-empty on a word with waiters swaps in its data, and the
walker reads each record of the old chain, frees it and performs the waiting
load-when-full again. One tracker entry is reserved for the walker's
operations.

Forwards and appends wait in an event queue of ``TRACKER_ENTRIES`` + 4 (48)
and wakes in a wake queue of 72, so forwards and appends never wait behind a
chain walk. Each queue keeps its head item in a register, loaded from the
second item on a pop, so that neither queue's select reaches the walker's
output register or the chain word in the cycle of a pop. The walker walks one chain at a time. A record read of the walk
waits while that record's append is still in the event queue: the pool keeps
an unwritten bit for each of its 256 records, set when T2 takes the record
and cleared when its record write leaves the walker or the append is drained.
A woken load waits for a response credit.

Tokens bound both queues. An operation that may bring an event takes a token
where it issues, at a point where it holds nothing else yet: a mesh operation
at T0, a woken load or a cancel when the walker loads it into its output
register. Every plain opcode
(load, store, load-when-full, store-when-empty and fetch-add) of the mesh and
every woken load takes an event token, since each may forward or wait, and
every store-when-empty of the mesh and every cancel takes a wake token as
well. T2 gives back every token that an operation holds and that covers no
event it is bringing, whatever T2 does with it: a decision on known tags, a
refusal, an answer with poison or hop limit, or a cancel dropped for a missed
line. A parked re-decision keeps both tokens, a forward both, an append its
event token and a wake its wake token. The retry queue's drain gives back
the tokens that a drained item still holds, and the walker gives back an
append's token when its record write is sent and a wake's when its walk
starts. A forward's tokens pass to its reissue, and a re-decision takes none
again at T0.
Every item in a queue therefore holds a token of its kind, and neither queue
can overflow. The walker asserts in every bench run that each queue holds no
more items than tokens of its kind are out, and that no count goes below
zero, and a bench check fails a run that ends with tokens out and both queues
empty.

Mesh operations take an event token only while fewer than
``TRACKER_ENTRIES`` are out, and a wake token while fewer than 40 are. The
walker takes an event token for a woken load while at most the depth less two
are out, and a wake token for a cancel while at most 70 are. The flags are
registered from the count after the cycle's takes and returns, and a mesh
take at T0 and a walker take into its output register may fall in one cycle,
hence the two spare. Mesh operations never reach the walker's share. A tag-cache miss holds
its event token until it is decided after its fill, so at most
``TRACKER_ENTRIES`` mesh operations wait for fills with tokens. A wake
keeps its token until its walk starts, so wake tokens come back at the rate of
walks. Eight ``SCRUB`` operations of lines whose reads
are out keep at least 64 wake tokens in their parked cancels (more after a
restart of a sequence).

A mesh operation that finds the tokens it needs out issues without them, so
that a refusal is never held back for a token. T2 decides it as usual when
its outcome keeps no token: a refusal, a tag read, an answer with poison,
hop limit or pool full, or an action that brings no event. When it would
keep one (it would park, forward, append or wake), T2 makes no claim,
change, park or response for it, and T3 puts it into the replay queue, a
six-place queue ahead of T0. A first issue on a line that has an operation
waiting in the replay queue, or in T3 on its way there, goes to the queue
as well, and T2 gives back the tokens that it holds, so operations on one
line are still decided in acceptance order. A first issue that issues after
a replayed operation follows it through the pipe. The queue's operations
issue again in order, one a cycle, with their tokens, ahead of new mesh
operations, and like them only when a tracker entry can be claimed and no
``SCRUB``'s cancels are under way. Each also waits for the room in the
retry queue that the ingress checks for a new request, since it may park,
and keeps its place until it reaches T2. A new mesh operation issues only
while the replay queue has a place for it and for each first issue in T1 to
T3. The replay queue holds no tracker entry, retry-queue place or token,
only each operation's response credit.
The run ``refusal_parked_reads`` answers a refusal on a cached line within
8 cycles while ``TRACKER_ENTRIES`` loads hold every mesh event token and
wait 200 cycles for their reads. A refusal still waits for tokens behind an
earlier operation on its line that waits for them, and at T0 once six
operations wait in the replay queue.

Nothing past these points waits for the walker, and so the walker cannot
deadlock. The retry queue releases every item once its line allows it, and T2
decides every operation that reaches it. The head of the event queue needs a
T0 slot, a tracker entry and room in the retry queue. Re-decisions take T0
first, but each is released once and leaves the tag pipe decided or parked
behind a fill again, so the walker gets its slot. Entries and places are kept
only by operations that wait for a fill, a write command or the dispatch
queue, none of which waits for the walker, so its claim (the reserved entry
or an idle entry evicted for it) and its room always come. A fill's tag-cache
allocation may therefore wait for the line's re-decision. A walk needs the
same resources, a response credit for each woken load, which mesh operations
leave free (Responses and credits), an event token, which they also leave
free, and the record writes ahead of its reads, which never wait for a walk.
Every walk ends, the wake queue drains, and the tokens come back. The
replay queue's operations hold nothing that a token holder needs and give
T0 to re-decisions, allocations and the walker, so each waits only for
tokens, and its turn comes once they are back. The
sequences that stopped earlier forms of the walker, with the tracker's
entries or the retry queue's places kept by operations held for a walk, are
bench runs: ``walker_hold_credit`` (up to 127 loads waiting on one word),
``walker_hold_room`` (eight ``SCRUB`` operations whose reads are out) and
``walker_hold_entries`` (52 stores, forwards among them, on lines whose
reads are held, which took every entry before).

A head or link that names a record not taken since ``mrst_n`` ends the walk
without a read. The walker looks the record up in the pool's allocation map,
which already holds one bit per record, so the check adds a 256-to-1 select
and no flops. A record read that meets poison gets no response, so T3 and the
retry queue's drain report it to the walker, which ends the chain there and
leaves its records taken. A waiting load that T2 decides as an append takes its
record there, and if its data action is then drained with poison, the record
was never written or linked. The drain therefore hands the record number to
the pool, which frees it a cycle later.

The pool offers no record in a pool line whose last fill brought an
uncorrectable error, so a waiting load then takes a record in another line or
is answered with pool full. It keeps one mark for each of the 33 lines that
256 records can touch, set or cleared by every fill of the line, so the zero
line of a ``SCRUB`` clears it. The marks count from ``POOL_BASE`` and a write
of it clears them. Records of a marked line still count in ``POOL_FREE``. A
take in T2 uses the record chosen in the cycle before, so a record of the line
can still be taken in the cycle of the fill's report and the cycle after it.

Responses and credits
---------------------

The response queue holds 51 responses and takes up to three a cycle, from T3,
D2 and the retry queue's poison drain. A credit is taken for every accepted
mesh operation and every woken load, and returned when the response leaves or
when the operation becomes a waiter, so every response has room when it
arrives. A woken load also returns its credit when it parks in the retry
queue, and the retry queue takes one again when it releases or drains the
item. ``mreq_ready`` is registered. It falls when fewer than seven credits
remain, when fewer than 25 of the retry queue's 128 places are free, when the
skid buffer would have no room for the next request, and during reset and the
sweep. The mesh check is two cycles old and three requests can be accepted
after it, so mesh operations hold at most 44 + 3 = 47 credits. The walker takes
a credit while at most 50 are taken and the retry queue while at most 49 are,
so both find one that mesh operations, which may be waiting for them, do not
hold. Neither takes in two cycles in a row (two woken loads of a walk are at
least a record read apart), and each one counts a take of the other in the
cycle before, which the count does not show yet, as taken. So at most 51
credits are taken, as ``model/credits.py`` shows over every order of takes and
responses, and the response queue asserts it in every bench run. ``mrsp_ready``
feeds only the enable of the response pin register.

An operation parks in the retry queue at most once at a time, and at most eight
operations can still park without a further check: three in the ingress, one in
each of T1 to T3, and one in each of the walker's and the retry queue's output
registers. The chain walker takes a new operation of any kind only while at
least 11 places are free. Its flag is one cycle old and a park may fall in that
cycle, so at least 10 places are free when it takes one, which covers the eight
with two to spare. The mesh check is two cycles old, so at least 23 places are
free when a request is accepted, and 14 places are left to the walker once
``mreq_ready`` has fallen. A ``SCRUB``'s cancels and the scrub also wait for 60
free places, because every restart of the sequence parks them again behind an
outstanding read of the line. They then take at most 128 - 59 + 8 = 77 places,
so the walker waits for room only while at least 41 places hold other
operations, which leave once their lines are filled. The retry queue asserts in every
bench run that it never overflows.

Clocks, resets and test
-----------------------

``mclk`` (1.25 ns) drives everything except the register port's ``rclk`` side
(10 ns). The two clocks are asynchronous. The register port's inputs are
captured in ``rclk`` flops at the pins, and only the registered request is
synchronized into ``mclk``, by two flops. The registered address, write flag and
data are held stable by the four-phase protocol, and are captured in ``mclk``
when the synchronized request rises. Their path is bounded by a
``set_max_delay`` below one ``mclk`` period, so that they have settled two
``mclk`` edges before they are sampled. The acknowledge returns through two
``rclk`` flops, and the read data, held while the acknowledge is high, is
captured the same way. The ``rclk`` side also holds a synchronized copy of the
``mclk`` reset and does not acknowledge while it is set.

Both resets assert asynchronously into a two-flop synchronizer and release
through it. Its output then passes two plain flops, which drive the functional
flops as a synchronous reset. So both edges of every functional reset are timed
paths, and no flop can see the reset a cycle before its neighbour. ASAP7 has no
scan flop with an asynchronous reset, which is a second reason for the
synchronous reset. The minimum reset lengths in the interface document cover
these stages and the crossing of the ``mclk`` reset into ``rclk``.

Scan is full scan with 16 chains, 15 on ``mclk`` and one on ``rclk``. No chain
crosses a clock domain or ends on a synchronizer's first stage, and every
synchronizer's first stage is followed by its own second stage. The
synchronizer flops of the resets are left out of the chains and are bypassed by
``scan_mode``. SRAM enables are held off while ``scan_en`` is high. Each
``scan_out`` passes an AND gate with ``scan_mode``, so that outside scan mode
it is held low whatever the last flop of its chain holds.

The chains are stitched by placement into regions of equal length. Once the
clock tree is built, each chain keeps its flops and ports and is reordered so
that neighbours share a clock leaf, because a shift path within one leaf has
no skew to cover and needs no hold buffer. The leaves of a chain are taken in
a boustrophedon through their centres, and the flops of one leaf by nearest
neighbour. A chain keeps its length, its ``scan_in`` net and its ``scan_out``
gate, and a synchronizer's two stages move as one. The clock-tree stage writes
this order to ``cts_chains.txt``, which the checks and the hand-off read from
then on. The reorder tripled the scan wire on the 44-entry tree (37.7 to
114.1 mm), and no limit on the scan load of a flop output is applied yet.

Floorplan
---------

The core is a 2.2:1 rectangle with the long edge south, sized at 50% starting
utilization from the trial synthesis. Macros sit in one row along the north
edge, flush with the core edge. From west to east: the tag cache (the line-tag
and word-tag macro of each way mirrored to face a shared pin channel), the
retry queue pair, then the line buffer as two facing pairs, bank 0 then bank 1.
ASAP7 macros have their pins on the left edge, so the west member of each pair
is mirrored (MY). Channels between macros hold only pin access and hold
buffers. Below the macros the logic follows the data flow from west to east:
ingress, response queue, registers and chain walker at the west, tag pipe and
tracker under the tag cache, data pipe under the retry queue and bank 0, and the
fill and writeback paths in a band along the south edge above the beat pins.

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - pins (west to east or south to north)
     - count
     - layers
   * - south
     - ``mreq_*`` (146), ``mrsp_*`` (98), ``swb_*`` (642), ``scmd_*`` (40),
       ``srb_*`` (647), least significant bit first
     - 1,573
     - M5 and M7 between straps
   * - west
     - register port (79), scan (34), clocks and resets (4)
     - 117
     - M4 and M6
   * - north, east
     - none
     - 0
     -

The south pins are spread evenly over 321.7 um of the edge, alternating
between M5 and M7, each on the next free track of its layer at or east of its
place. After the straps and their keep-outs, that span has about 6,300 free M5
tracks (pitch 48 nm) and 4,300 free M7 tracks (pitch 64 nm), so the 787 pins
on M5 take about every eighth free track and the 786 on M7 about every fifth.
The west pins are spread the same way on M4 and M6 between 5 um above the
core's south edge and 5 um below the macro row.

Power grid
----------

M1 and M2 carry the rails along the rows. Straps run on M5 (vertical), M6
(horizontal) and M7 (vertical), and the M7 straps are the block's power pins.
M3 and M4 carry no straps. A macro grid joins each macro's M4 supply pins from
M5 straps 0.216 um wide at a 2.7 um pitch.

The static drop limit is 2.5% per rail, 17.5 mV at the typical 0.7 V. The
chip grid's drop adds to the block's, so the block's grid is sized for about
1% (7 mV) and the rest is left to the chip. At an estimated 3 uA/um2 over the
core (about 60 mW of cells and 18 mW of macros), a rail between M5 straps
10.8 um apart drops about 0.3 mV, an M5 strap between M6 straps 10.8 um apart
about 2 mV, and an M6 strap between M7 straps about 3 mV, about 5.3 mV in
all. The plan first counted 2.0 mW for each 64x256 macro and 1.0 mW for each
other macro, and set M7 at a 21.6 um pitch. Sign-off's power run of the first full pass
gave the macros 3.3 to 5.4 mW, and the word-tag macros then dropped 20.9 mV
(2.99%), carried over their M6 straps to M7 straps 21.6 um apart. The M7
straps are therefore at a 10.8 um pitch, like M5 and M6. In an
analyze_power_grid run of the project's own with that run's macro currents,
the macro part of the drop fell from 20.7 to 7.6 mV.

Sign-off's drop in the run of record's first attempt (44 entries, 92.1 mW)
was 7.65 mV on VDD (1.09%) and 7.97 mV on VSS (1.14%), with every M7 strap
held at the supply over its length, so the block takes a little more than its
1% and leaves 1.36% to the chip (integration notes, Power). The third full
pass, with the 32-entry RTL at 88.7 mW, and the fourth attempt at 93.9 mW
gave the same figures to the digit; in the first and fourth attempts the
worst point of both rails is at the retry queue's first macro, whose power
is a fixed estimate. The share of M5, M6 and M7 tracks taken by the grid is
measured on every routed run (8.2%, 7.7% and 12.5% in the run of record's
first and fourth attempts).

Sizes and margins
-----------------

Tracker round trip. An entry is busy from its claim in T2 until it is free
again, so by Little's law the entries busy on a line stream are its claim rate
times the life of an entry. The table gives the life in stages on the workload
run's two line streams (loads, and stores on distinct cached lines) at 44
entries and the bench's 24-cycle scheduler latency. ``make probe`` binds probes
into the tracker and the line buffer of the simulation only. The table takes
the lives claimed from 400 cycles into each stream that end before the stream
does (2,846 loads in 2,900 cycles and 1,614 stores in 3,300 cycles of
``+test=workload +seed=1``, RTL of 4052b19). Each life is cut at its own
marks, so the stages add up to the life. A stage whose mark a life lacks joins
the next stage, and a mark that comes before the one ahead of it ends a stage
of no length. An entry counts as busy from its claim, a cycle before its valid
bit is set.

.. list-table:: Entry life at 44 entries, mean cycles
   :header-rows: 1

   * - stage
     - loads
     - stores
   * - claim in T2 to read command at the pin
     - 2.0
     - 5.4
   * - read command to read beat (scheduler)
     - 24.0
     - 30.7
   * - read beat to fill report (pin register, two decode stages)
     - 3.0
     - 3.0
   * - fill report to first data action released
     - 3.9
     - 2.0
   * - first release to last D2 done (dispatch queue, D0 to D2)
     - 3.9
     - 3.0
   * - last D2 done to idle
     - 1.0
     - 1.0
   * - idle to eviction
     - 1.0
     - 7.8
   * - eviction to write command at the pin
     - 0.0
     - 5.8
   * - eviction or write command to entry free
     - 1.0
     - 2.0
   * - claim to entry free
     - 39.8
     - 60.7
   * - claims per 1,000 cycles
     - 995
     - 498
   * - entries busy with these lives (claims times life)
     - 39.6
     - 30.2
   * - entries busy with lives claimed before the window
     - 0.7
     - 11.3
   * - entries busy, measured
     - 40.0
     - 41.5
   * - entry free to its next claim
     - 0.3
     - 3.1
   * - bench figure, lines per 1,000 cycles
     - 994
     - 500 (1,000 beats)

The bench's figures count beats over 2,500 cycles from 800 cycles into the
load stream and 1,200 into the store stream, so they differ slightly from the
claim rates of the probe's window.

A load's entry is busy for 39.8 cycles. The scheduler takes 24 of them, the
fill path 3, and the rest are the claim, the release of the parked load once
the fill is reported, a short queue at D0 where the reads wait behind each
other, and the eviction. About four entries are not busy at any time, because
a mesh operation issues only while the free entries cover the claims of the
operations in T1 to T3, its own claim and the chain walker's reserve. Idle
entries do not add to them, since the tracker evicts while fewer than seven
entries are free or evicting, one cycle after a load's entry goes idle. At 990
loads per 1,000 cycles the lives keep 0.99 x 39.8 = 39.4 entries busy, so with
the 0.7 of older lives and those four, one load a cycle needs about 44 entries.
``TRACKER_ENTRIES`` is 44, which carries 994, with the mesh kept waiting for a
claimable entry in 12 of the 2,900 cycles. The margin is 4 lines per 1,000
cycles. A cycle added to the load round trip, for example a register placed at
closure, keeps about one more entry busy, so it needs a 45th entry (136 um2) to
hold the 990.

A store's entry ends at its write command. The store stream keeps the beat port
busy in 1,000 of 1,000 cycles, so its read commands wait 30.7 cycles for their
beats and its lives last 60.7 cycles without lowering its rate. Its 498 claims
per 1,000 cycles keep 30.2 entries busy, and 11.3 more hold lines that were
claimed before the window, so the store stream is held by the beat port and not
by the entries. The stages and rates at 32 entries, before the slot pool and
the fill hold, are in the run record *Line rates at the bench's scheduler
latency*.

T2 budget. At SS, 0.63 V and 100 C, a cycle of 1,250 ps less 25 ps of
uncertainty and the 5% derate leaves about 1,160 ps for clock-to-output, logic
and setup. The plan gave T2 about 16 logic levels: a 31-bit compare against
every entry, a priority select over the entries, a select of the word tags,
and the final 16-way select of the precomputed outcome. The trial placement
showed about 30 cells on that path once the update of the chosen entry was
added, so the compare moved to T1 (run record *Trial placement of the full
RTL*). T2 now starts from the registered one-hot hit vector. At 44 entries its
path is the hit vector masked by the entries still valid, an AND-OR select of
the hit entry's 32 tag bits over the 44 entries, the word select, the 16-way
select of the outcome and the merge of the new tag into the line's tags. It
ends at the hit entry's tag register and the word-tag macro's write data. The
word is selected after the OR over the entries, so the word index does not
fan out to every entry.

Refusal latency. A refused operation that hits the tag cache is registered at
the request pin in the cycle of its acceptance, passes the empty skid buffer
into T0 in the next cycle, and then T1, T2, T3, the response queue and the
response pin register. With the response port free it is transferred 6 cycles
after the edge that accepted it, within the limit of 8, and the workload run
measures 6 (``refusal_latency_max_cycles``). Each cycle that the operation
waits in the skid buffer adds one. A refusal on a line whose read is out, for
an earlier operation on that line, parks until the fill (Pipeline), which the
specification's bound leaves out as contention. A refusal on a line that is
being evicted is answered from the entry's tags within the same 6 cycles,
since the eviction is the block's own choice and the line's tags are still
held. It parks only behind an operation already parked on that line, which
waits for the write and the line's new read.

Clock skew budget. At SS a cycle of 1,250 ps loses 25 ps to uncertainty, and
the 5% derate on both clock paths costs a path about a tenth of the clock
delay below the point where its launch and capture paths part. At a mean
insertion delay of 480 ps that is about 45 ps for registers on opposite sides
of the block and under 10 ps for neighbours on one leaf. The budget that
follows keeps the clock's share of a cross-block cycle near 8%.

.. list-table:: Clock budget at SS (FF figures are about 0.63 of these)
   :header-rows: 1

   * - item
     - budget
     - reason
   * - mean register insertion delay
     - at most 500 ps
     - derate of at most 50 ps on cross-block paths
   * - skew between registers on one path
     - at most 60 ps
     - with the derate, about 100 ps of the cycle
   * - macro clock pins
     - within 60 ps of the registers' mean
     - an early macro takes the difference from every path into it, a late
       one from its read data
   * - clock-gate clock pins
     - at most 150 ps before the registers' mean
     - an enable path keeps about 1,050 ps
   * - hold at FF
     - no delay cell on a direct flop-to-flop path between neighbours
     - 38 ps of skew at FF with 8 ps of uncertainty is about what a
       clock-to-output of 40 to 50 ps covers

Flat synthesis gives each enable one clock gate, and the largest drive 476 to
646 flops across the south band. Built as they are, each such gate sits a
subtree's depth above its registers, its pin up to 203 ps before the
registers' mean, and its own flops spread over 98 ps. The clock-tree stage
therefore clones every gate with more than 64 registers into copies of about
48, one per placement group, each at its group's centre and one leaf above
its flops. The tree builder hangs the gates ten to a leaf within 50 um, and
the macros on the nearest net that feeds a gate, through a BUFx12f at their
pins.

On the 44-entry database, as built and before timing repair, ``make
clock-spread`` measures this tree on placement parasitics (run record *Clock
tree against the skew budget*). The mean register latency is 433 ps at SS and
269 ps at FF. The registers arrive from 382 to 470 ps, no gate pin is more
than 143 ps before the mean, and every shift path between chain neighbours is
within 37 ps at FF. Three items still miss by a few picoseconds. On the worst
path into each register, 32 paths exceed 60 ps of skew at SS (worst 66.5 ps)
and 4 exceed 38 ps at FF (worst 41.9 ps). The macros arrive from 65 ps early
to 43 ps late, and only the line-tag macro of way 2 is outside the budget. The
rest of the spread comes from the builder's balancing of 1,567 gated subtrees
of different depth.

The hold item is not met. The stage repairs hold to a 10 ps margin at FF, and
on this tree 15,014 scan inputs were below that margin, since most chain
neighbours hung on different leaves. In the fourth full pass the hold repair
inserted 14,474 buffers, mostly on those shift hops, and legalization then
failed (run record *Fourth full pass: 44 entries to the clock tree*). The
chains are therefore reordered by clock leaf after the tree (Clocks, resets
and test). On a copy of the same tree the reorder left 2,462 scan inputs
below the margin, but made setup before repair worse, -366.4 ps against
-290.2 ps, through the longer scan wire on the outputs of flops that also
launch functional paths (run record *Scan chains reordered by clock leaf*).
Hops over 20 um are therefore buffered at the driving flop.

On the routed extraction of the run of record's first attempt (tree without
the hop buffers), the mean register latency is 434.5 ps at SS (360.2 to
490.2) and 281.3 ps at FF, inside the 500 ps item. The setup skew that
OpenSTA reports is 261.8 ps at SS, against the 60 ps budget for a path. The
paths that bind there show it: the tracker's slot-pool registers
(``u_tracker/slot_owned``) are clocked 74 to 80 ps before the flops that feed
them through about 30 cells, while the paths out of them have 476 ps to
spare and hold into them has 57.9 ps at FF. The ECO therefore gives every
register that ends a failing path, starts paths with 60 ps to spare and has
35 ps of hold at its D pin a BUFx4 of its own on its leaf net, about 25 ps
later at SS. In the second attempt that moved 771 registers onto 259 buffers
(run record *Run of record, second attempt*). Registers on port paths are
left out, since the port budgets and sign-off's clocks check count from the
mean arrival (5% of the period). The ECO's split clock buffers
add up to 68 ps on a few fill-path registers, which is where the first
attempt missed hold at FF by 30.9 ps (run record *Run of record, first
attempt*).

On the routed extraction of the fourth attempt the mean register latency is
454.3 ps at SS (383.4 to 540.5) and 282.8 ps at FF, with a setup skew of
291.7 ps at SS, and setup is met at sign-off (+25.1 ps at SS). Its port
registers spread more than the 5% item allows: sign-off finds 281 of 1,682
more than 62.5 ps from their mean arrival at SS (run record *Run of record,
fourth attempt*). All of those sat below six clock gates that hung three
levels deeper than their neighbours, below a delay buffer and split buffers
of the ECO's clock split. The port skew stage after the ECO
(flow/port_skew.tcl) now judges each clock gate with port registers below
it at SS on the extraction: a gate whose registers lie beyond 40 ps of the
mean moves up the tree (its clock pin joins the input net of the buffer that
drives it) or down (a buffer ahead of its clock pin), and the hold misses
that this makes get hold buffers in a second routed round. In the fifth
attempt it moved seven gates up and buffered one, and left every port
register within 52.9 ps of the mean on the flow's extraction (run record
*Run of record, fifth attempt*).

Model checking
--------------

The protocol is checked by two Murphi models, run with rumur by ``make model``
(two threads, outside CI). The message model (``model/ems_messages.m``)
covers the messages between the mesh, the tag pipe, the tracker, the chain
walker and the scheduler, each step atomic. The pipeline model
(``model/ems_pipeline.m``) covers the tag pipe, tracker, tag cache, retry
queue, line buffer, data pipe, fill and writeback paths, one ``mclk`` cycle per
step. In both, a message or beat that its receiver does not expect is an error.
They check that at most one entry owns a line and no slot has two owners, that
every data action reads the value of the last store in T2 order, that mesh
operations on one line take effect in acceptance order and every write beat is
a state of the line between two operations, that every operation gets exactly
one response, that no tag-cache macro port is claimed twice a cycle, and that no
reachable state is stuck.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - states
     - time
   * - messages
     - 2 threads with 1 operation each, 2 lines of one word, 3 entries (1
       reserved for the walker), 4 slots, one set of one way, 2 pool records,
       hop limit 1, values 0 to 2, with liveness
     - 3,135,080
     - 109 s
   * - messages, deep
     - 2 threads with 2 operations each (fetch-add, store-when-empty and the
       waiting load-full), 2 entries, 3 slots, word 1 empty at the start
     - 9,578,502
     - 102 s
   * - pipeline
     - 2 threads with 1 operation each, 2 lines of one codeword, 2 entries,
       4 slots in 2 banks, write order FIFO of 2 with the slot read free to
       wait, write buffer of 2, dispatch queue of 2, fill hold of one line,
       every store writing 2
     - 2,163,337
     - 196 s
   * - pipeline, progress
     - as above with nothing resident at the start, with liveness
     - 512,305
     - 144 s

The scheduler returns reads in any order across lines and keeps per-line order,
and may return one beat with a double-bit error in each run. Any idle entry may
be evicted or written back early in any cycle, which covers least recently used
and the 64-cycle rule. The models leave out the walker's pool traffic (records
are kept inside the walker model), plain store, privileged operations, scrub,
resets and the sweep, response credits and retry-queue room, single-bit
correction and the second codeword of a line. The pipeline model has no chain
walker and no forward, trap or waiters bits. It releases a line's next parked
item in the cycle after the last, where the RTL waits one cycle more, so that
delay is not covered. Its line buffer has the fill hold and the bank
arbitration of Line buffer ports with one macro a bank, and its tracker takes
the fill report from the next cycle, as the RTL does. It checks that no D0
read, D2 write or writeback read meets a held slot, that no held fill is lost,
and that a D0 read waits only for the held fill of its bank or a writeback read
that has lost to a D0 read. With two lines, a fill arriving while the held fill
of its bank writes, and the cycle in which an arriving fill, a D0 read and such
a writeback read all want one bank, are not reached. It leaves out the refusal
of a D0 read for write-buffer room. Liveness was checked only on the two
smaller runs, so a livelock at the larger sizes would not be seen.

Both models park every operation that hits an evicting entry. The RTL answers
refusals and tag reads there from the entry's tags, which the models therefore
do not cover.

Every run must end within five minutes on two threads, so the models are cut
down. A free slot and an answered operation keep no value, the message
model's slots form a scalarset, and the beat register's slot read and send
share one choice. These steps remove states but no behaviour. The following
cuts do remove behaviour:

- Every store in the pipeline model writes 2. A store whose data write is
  lost is not seen when the word already holds 2, for example after a
  fetch-add from 1.
- The pipeline model starts with nothing resident or with line 0 resident and
  dirty. The clean resident start is reached from the dirty one by an early
  writeback, with the value 1 in place of 0. With nothing resident, a start
  with line 1 cached is the mirror image of one with line 0 cached. A resident
  line with an empty tag cache is not a reachable start.
- Claims alternate banks, and the bank turn is at bank 0 in both pipeline
  starts, so the first claim beside the resident line 0 shares its bank. The
  start with the turn at bank 1 is left out.
- A double-bit error is injected only in pipeline runs that start with nothing
  resident. A poisoned fill beside the eviction or early writeback of the
  dirty start line is therefore not checked, although a line made dirty
  during the run can still meet one.
- The deep message run leaves out the plain load and the load-full that does
  not wait, and starts with word 1 empty. These are checked with one
  operation a thread only.

Many fixes of the design reviews can be turned off by a model constant, and
``make model`` checks, after the four runs above, that each of the 24 variants
fails. The design review names the findings that have no such variant. The trace summaries are in ``tests/cases/murphi_*.txt``. The fill hold's
variant writes every fill on arrival, so that a D0 read waits for it. A held
fill that yields to a D0 read of its bank, instead of writing ahead of it,
fails no check at this size, because a second D0 read of that bank in the next
cycle needs a third operation in flight. Beyond the review cases, the models
showed that poison must drain parked re-decisions as well as data actions, that
a re-decision must count as parked until it is decided again in T2, and that a
store or fetch-add on a word with waiters must be refused.

Outline and RTL freeze
----------------------

The RTL was frozen at commit 9b686db. From then on an RTL change needs a
reason from a report, a review finding or a failing test, named in its commit.
The RTL of the run of record's first and second attempts is that of 3a32a05;
the third and fourth attempts use de58c86, which keeps the tracker's constant
bank bit out of its register (for the RTL proof), answers the loads waiting
on a scrubbed line and holds the retry queue's drains after a scrub
re-decision.

.. list-table:: Outline
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (um2)
   * - die
     - 325.89
     - 149.31
     - 48,659
   * - core (1.08 um margin on each side)
     - 323.73
     - 147.15
     - 47,637

The long edge is south and the core is 2.2:1. The synthesized netlist of the
frozen RTL has 15,042 um2 of standard cells and 9,410 um2 of macros, which is
51.3% of the core. The outline was sized at 50% from the trial synthesis and
is kept, since the frozen netlist lies within 3% of it.

The outline stays as frozen after later RTL changes, which raise the
utilization instead. The die area is held by a goal of at most 48,659 um2.
The RTL with the slot pool, the fill hold and 44 tracker entries synthesizes
to 27,306 um2 with macros, 57.3% of the core, and is 64% after placement and
repair (closure flow trial, placed timing at 44 entries). The RTL restructured
for setup synthesizes to 128,811 cells and is also 64% after placement and
repair (30,552 um2, placement check of 8855d50 in the run table). The fifth
full pass and the run of record's first attempt routed it at 67.8% of the
core with no violation, and the fourth attempt, with the RTL of de58c86
(128,464 cells), at 69.2%. The chain walker's tokens (17800b1) add about
2,900 um2: that RTL synthesizes to 151,750 cells and 31,106 um2 with macros,
65.8% of the core at the floorplan against 59.7% for f3f6533, and global
placement finds its standard cells (with its allowance for pin density) at
91.0% of the area that the macros and the grid leave free, so it raises the
flow's target density of 0.60 to 0.92.

Run records
-----------

The trial synthesis, the choice of ``TRACKER_ENTRIES``, the outline and the
placed and routed timing of every pass are in the run table (*Runs*) and the
run records beside it.
