Coherence directory
===================

The coherence directory tracks which hosts hold each line of the shared region of a CXL 3
multi-headed memory expander. Four host heads send M2S requests, and up to 16 hosts, four behind
each head, may cache lines of the shared region. Before the directory grants a line to one host, it
back-invalidates every other host that may hold it. It forwards each request to one of four DRAM
channels, and requests outside the shared region go straight to memory. The block runs at 1.0 GHz
on ASAP7.

The design has two levels. The top level ``dir_top`` holds four copies of one hardened slice,
``dir_slice``, named ``u_slice0`` to ``u_slice3``. Slice ``k`` serves DRAM channel ``k``. The slices
run on the switched rail VDD_DIR and the top on VDD, both at 0.7 V. The interface specification
gives every port, flit format and register, the resets and the power sequence.


Levels
------

.. list-table::
   :header-rows: 1
   :widths: 12 52 14 22

   * - Level
     - Contents
     - Cells (estimate)
     - Macros
   * - ``dir_slice``
     - directory, tracker, conflict queue, back-invalidate unit, clear walker, output FIFOs
     - 26,000
     - 16 ``fakeram7_128x64`` (1RW)
   * - ``dir_top``
     - head buffers, request and response crossbars, pooled path, response queues, clamps,
       AXI4-Lite registers, power controller, synchronizers
     - 16,000
     - 4 ``fakeregfile_128x64`` (1R1W)

The slice learns its number from the tied input ``slice_id``, so the top instantiates it four times
with no parameter override. All constants, flit layouts and hash functions are in the package
``dir_pkg``.


Addresses
---------

Host ``h`` is numbered ``{head, host behind head}``, so the head of host ``h`` is ``h[3:2]``.

A line address ``a`` has 45 bits and names a 64-byte line. It splits into four fields.

.. list-table::
   :header-rows: 1
   :widths: 12 8 40 40

   * - Field
     - Bits
     - Value
     - Use
   * - slice
     - 2
     - ``a[1:0] ^ a[12:11] ^ a[24:23]``
     - slice and DRAM channel
   * - bank
     - 2
     - ``a[3:2] ^ a[14:13] ^ a[26:25]``
     - bank of four macros in the slice
   * - set
     - 7
     - ``a[10:4] ^ a[21:15] ^ a[33:27]``
     - row of the bank's macros
   * - tag
     - 34
     - ``a[44:11]``
     - stored in the directory word

Every term that the hashes fold into bits 10 to 0 comes from the tag. If you know a word's tag and
where it is stored (slice, bank and set), the same XORs give back ``a[10:0]``, so 34 tag bits are
enough for a 45-bit line (45 - 2 - 2 - 7 = 34). The slice uses this to rebuild the full line of a
victim for its BISnp (function ``line_at``). Between the top and a slice, a line travels as its 43
bits ``a[44:2]``, and the slice rebuilds ``a[1:0]`` from ``slice_id`` (function ``full_line``).

The hashes spread strides of a power of two lines over all slices, banks and sets. A stream stays
on one bank only when the XOR of the three bank terms is the same for all its lines.

Each slice holds 2,048 entries (four banks of 128 sets by four ways), and the directory 8,192.


Directory word
--------------

A way of a bank is one 128x64 macro, and each row holds one 64-bit word.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - [33:0]
     - tag
     - ``a[44:11]`` of the line
   * - [36:34]
     - state
     - 0 I, 1 S, 2 E, 3 poisoned. Codes 4 to 7 are never written.
   * - [52:37]
     - sharers
     - in S, bit ``h`` set when host ``h`` may hold the line
   * - [56:53]
     - owner
     - in E, the host that holds the line
   * - [63:57]
     - check
     - SEC-DED check bits

In S the sharer vector lists the hosts and the owner field is 0. In E the owner field names the
owner and the sharer vector is 0. The hosts of a line are therefore the sharer vector in S and the
owner in E. A poisoned word has state 3 and every other data field 0. A line whose last sharer
leaves goes to I. The cleared word is all zeros.

Tag, state, sharers and owner make 57 data bits. Single-error correction of 57 bits needs ``r``
check bits with 2\ :sup:`r` >= 57 + ``r`` + 1, which gives ``r`` = 6. Double-error detection adds
one more, so seven check bits fill the 64-bit word exactly.

The code is a Hsiao code. Every column of its 7 x 64 parity-check matrix has odd weight, and no two
columns are equal. A 7-bit vector of odd weight has 7 choices of weight 1, 35 of weight 3, 21 of
weight 5 and 1 of weight 7, which is 64 in all. The matrix therefore uses every odd-weight column
exactly once. Check bit ``r`` is stored in word bit 57 + ``r`` and takes the column with bit ``r``
alone. Data bit ``i`` takes the ``i``-th of the other 57 columns, counted in rising numeric order of
the 7-bit values of weight 3, 5 and 7. Check bit ``r`` is the XOR of the data bits whose column has
bit ``r`` set. A testbench that writes its own words into the macro model needs this order. Error
injection by flipping stored bits does not.

The following properties follow from that choice.

- A given row holds a 1 in 32 of the 64 odd-weight columns. Each check bit is therefore the XOR of
  31 data bits, and each syndrome bit the XOR of 32 stored bits, five levels of two-input XOR.
- A zero syndrome means no error. An odd-weight syndrome equals exactly one column and names the bit
  to flip, which is a check bit when the syndrome has weight 1. A non-zero syndrome of even weight
  is a double-bit error.
- The all-zero word is a codeword with state I. The clear walker writes it, so a cleared directory
  reads without error.
- Each row has an even number of ones, so the all-one word is also a codeword. It decodes cleanly
  with state 7. The slice treats a word whose state code is above 3 as poisoned, so it never hits
  and is never a victim. Such a word is not reported as an error.


Protocol
--------

The directory acts on M2S Req (MemRdS, MemRdA, MemRdI, MemInv, MemClnEvct) and on the RwD headers
MemWr and BIConflict. In the table, ``r`` is the requesting host. A back-invalidate (BI) sends
BISnpInv for the line to each named host and waits for BIRspI from each. The request then resumes
and reads its set again. The rows show the outcome when nothing else has changed the line in the
meantime.

.. list-table::
   :header-rows: 1
   :widths: 13 19 16 18 18 16

   * - Request
     - Line state
     - BI sent to
     - State after
     - Memory command
     - NDR
   * - MemRdS
     - I
     - none
     - S, ``r`` alone
     - MemRd, grant S
     - Cmp-S
   * - MemRdS
     - S
     - none
     - S, ``r`` added
     - MemRd, grant S
     - Cmp-S
   * - MemRdS
     - E, another owner
     - owner
     - S, ``r`` alone
     - MemRd, grant S
     - Cmp-S
   * - MemRdS
     - E, owner ``r``
     - none
     - S, ``r`` alone
     - MemRd, grant S
     - Cmp-S
   * - MemRdA
     - I
     - none
     - E, owner ``r``
     - MemRd, grant E
     - Cmp-E
   * - MemRdA
     - S
     - sharers other than ``r``
     - E, owner ``r``
     - MemRd, grant E
     - Cmp-E
   * - MemRdA
     - E, another owner
     - owner
     - E, owner ``r``
     - MemRd, grant E
     - Cmp-E
   * - MemRdA
     - E, owner ``r``
     - none
     - E, owner ``r``
     - MemRd, grant E
     - Cmp-E
   * - MemRdI
     - I or S
     - none
     - unchanged
     - MemRd, grant I
     - none
   * - MemRdI
     - E, another owner
     - owner
     - I
     - MemRd, grant I
     - none
   * - MemRdI
     - E, owner ``r``
     - none
     - unchanged
     - MemRd, grant I
     - none
   * - MemInv
     - I
     - none
     - E, owner ``r``
     - none
     - Cmp-E
   * - MemInv
     - S
     - sharers other than ``r``
     - E, owner ``r``
     - none
     - Cmp-E
   * - MemInv
     - E, another owner
     - owner
     - E, owner ``r``
     - none
     - Cmp-E
   * - MemInv
     - E, owner ``r``
     - none
     - E, owner ``r``
     - none
     - Cmp-E
   * - MemClnEvct
     - I, or E with another owner
     - none
     - unchanged
     - none
     - Cmp
   * - MemClnEvct
     - S
     - none
     - ``r`` removed
     - none
     - Cmp
   * - MemClnEvct
     - E, owner ``r``
     - none
     - I
     - none
     - Cmp
   * - MemWr
     - I
     - none
     - I
     - MemWr, grant I
     - Cmp
   * - MemWr
     - S with ``r`` alone, or E with owner ``r``
     - none
     - I
     - MemWr, grant I
     - Cmp
   * - MemWr
     - S with another sharer, or E with another owner
     - none
     - unchanged
     - none
     - error
   * - BIConflict
     - any
     - none
     - unchanged
     - none
     - BIConflictAck

A MemRdI reads without caching, so its data from the memory path completes it and the directory
sends no NDR. A line in I is not stored in the directory, so a request for it is a miss.

Hosts may drop clean lines silently. A sharer vector may therefore name hosts that no longer hold
the line, and they answer BISnpInv with BIRspI at once. For the same reason the owner of a line in E
needs no back-invalidate for its own request. An owner with dirty data writes it back with MemWr
before it answers BISnpInv, and answers only after that MemWr's Cmp, so its data reaches memory
ahead of the read that the resumed request sends. The interface specification lists the rules that
hosts keep.

A MemWr is accepted only from the owner of a line in E or from the only sharer of a line in S. It
is then forwarded, the writer is removed and the writer gets Cmp. A MemWr to a line that another
host holds gets an error NDR and nothing is written, because a completed write must never coexist
with another host's old copy. A MemWr that misses is forwarded and completed. This includes a line
whose word is poisoned, because its owner is no longer known and the write may be the owner's
write-back. Owning a line before writing it is therefore a rule for the hosts, and the error NDR is
a check that the directory makes only while it still holds the line's word.

BIConflict comes from a host that received a BISnp while its own Req for that line was
outstanding. It passes S0 to S3 without a tracker entry or a directory read and is answered with
BIConflictAck on the slice's ``rsp`` output, behind every NDR that the slice sent earlier. The top
never reorders one slice's responses to one head, so the host sees the ack after any completion of
its request that the directory ordered first.

Misses and victims
~~~~~~~~~~~~~~~~~~

A MemRdS, MemRdA or MemInv that misses installs its line in a way of its set. It takes an empty way
that no other tracker entry holds, or, when it resumes after evicting, the victim way that it
already holds. Otherwise it evicts a valid way, which is back-invalidated at its hosts before the
new line is written over it. A way is not eligible as a victim while a tracker entry holds it, while
a younger lookup in S1 or S2 names its line, or while it is poisoned. The younger-lookup compare
uses the bank, the set and the low 10 tag bits, so a false match only passes a way over. Among the
eligible ways, the slice starts from a pointer that moves on after each eviction. Which way is
evicted is free for the testbench, which judges the eviction by the BISnps that the victim's hosts
receive.

A miss with no eligible way keeps its tracker entry and waits, as described under Tracker. If all
four ways of its set are poisoned, it gets an error NDR instead.

Double-bit errors
~~~~~~~~~~~~~~~~~

A double-bit error in any of the four words that a lookup reads gives that request an error NDR,
whatever its opcode, MemWr included. The first way with the error is rewritten as poisoned, and a
later lookup that reads another such way poisons that one in turn. The error's bank, set and way
are reported on the slice's status outputs, and the top raises the interrupt. A poisoned way never
hits and is never a victim.

Because a poisoned way's tag is lost, a MemRdS, MemRdA, MemRdI or MemInv that misses in its set
first sends BISnpInv for its own line to all 16 hosts, requester included, once per request. It
then goes on as a miss. In a set whose four ways are poisoned, such a miss gets its error NDR at
once, without the broadcast. A MemWr or MemClnEvct that misses in a set with a poisoned way never
triggers the broadcast. The MemWr
is forwarded and completed at once, and the MemClnEvct gets Cmp. Only a directory clear removes the
poison.

Pooled traffic
~~~~~~~~~~~~~~

A request outside the shared region, which the registers ``CTRL``, ``SHARED_BASE`` and
``SHARED_LIMIT`` define, is pooled and never reaches a slice. The top sends it to channel ``c``,
where ``c`` is the slice hash of its line.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Pooled request
     - Memory command
     - NDR from the top
   * - MemRdS, MemRdA, MemRdI
     - MemRd, grant untracked
     - none
   * - MemWr
     - MemWr, grant untracked
     - Cmp, when the write enters the channel's in-order path
   * - MemInv
     - none
     - Cmp-E
   * - MemClnEvct
     - none
     - Cmp
   * - BIConflict
     - none
     - BIConflictAck

Because a pooled write is completed only once it is in the channel's in-order path, every later
request for that line reaches memory behind it.


Slice pipeline
--------------

Each stage is named by the register at its end. The cycle column counts from the request's
handshake at a head port.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Register
     - Cycle
     - Logic that feeds it
   * - S0
     - 4
     - input select. An admitted lookup from a port enters S0 at the edge of its transfer. The
       bank read of the selected lookup is launched from S0.
   * - S1
     - 5
     - tracker match of the line against every active entry's line and victim, free-entry choice
       and allocation in the same cycle, and insertion into the conflict queue
   * - S2
     - 6
     - the bank's four words from the macros, their SEC-DED correction, and newer words taken from
       the write queue and the staging register
   * - S3
     - 7
     - tag compare, way select, victim choice, next state and grant. S3 is the first place of the
       ``rsp`` and ``mem_req`` outputs, and the staging registers of the directory write and the
       tracker update.

The pipeline never stalls after S0. Every decision that needs room later is taken when a lookup
enters S0.

Input select
~~~~~~~~~~~~

S0 takes at most one lookup per cycle. A Req or RwD that is not admitted in the cycle of its
transfer waits in a one-place holding register of its port and enters S0 from there. The sources
take S0 in this priority.

1. An RwD that has waited at least one cycle in its holding register.
2. A resume of a waiting tracker entry or a replay from the conflict queue. When both wait, they
   take turns. Among several ready entries, the resume pick rotates from the entry picked last, and
   among several ready replays, from the queue slot picked last.
3. An RwD straight from its port.
4. A Req.

An RwD with room therefore enters S0 no later than the cycle after its transfer, however many
entries wait to resume, so the BIConflict or MemWr on which a back-invalidate depends is never held
back by restarts. Resumes
and replays still get at least every other cycle, because an RwD from the port must wait a cycle
before it goes first.

``req_ready`` and ``rwd_ready`` are registered, and the two ports take turns. In the cycle after
``rwd_valid`` is high, ``rwd_ready`` may be high and ``req_ready`` is low, except that right after
an RwD transfer with ``req_valid`` high the Req port gets the cycle. Each ready is low while its
holding register is full or is about to be. ``req_ready`` is also low while no general tracker
entry or no conflict-queue place is free, and ``rwd_ready`` while no tracker entry is free. The
last rule holds for BIConflict as well, although it takes no entry, because the ready is registered
before the opcode is seen.

Tracker
~~~~~~~

The tracker has 12 entries. Two of them serve only MemWr, and the other ten are general. In S1 a
Req or replay whose line matches no active entry allocates a general entry. A MemWr that matches no
active entry takes a MemWr entry when one is free, and a general entry otherwise. A BIConflict or a
request with an unknown opcode takes none, and a resume keeps its own.

An entry records the request, the way it holds (the way it hits or installs, or its victim), its
victim's tag, the hosts it has back-invalidated, and its state. It retires when its directory write
reaches the macro. An entry that writes nothing retires one cycle after its compare. That is the
case for an unchanged word, an error NDR without poisoning, and a MemClnEvct or MemRdI that changes
nothing. Every retirement wakes the requests in the conflict queue that wait for the entry.

The compare stage's results take effect one cycle later. The directory write waits one cycle in a
staging register before it enters its bank's write queue, and the tracker update (state, held way,
victim and the start of a back-invalidate) is applied one cycle after the decision. The S1 match,
the held-way and victim checks, the newest-word selection of the following lookups and the wake-up
of waiting entries all see the two staging registers. The staged write counts against its bank's
write-queue room. Grants are not delayed, because they enter their outputs in the cycle of the
decision.

A Req whose line matches an active entry's line or victim, or the line of a request waiting in the
conflict queue, goes to the conflict queue without an entry.
A request with an unknown opcode never enters the conflict queue. Like BIConflict, it passes S0 to
S3 and gets its error NDR at once, even when its line is active.

A request that misses with no eligible way, or that hits a way held as another entry's victim,
keeps its entry and waits. While it waits, its entry holds its line, so later requests for that
line queue behind it in arrival order. It resumes at S0 and reads its set again only when a way of
its set becomes free. One of these events frees a way.

- A directory write of the set reaches a macro, and it is an entry's final write or it leaves the
  way invalid.
- Another entry's compare result is applied and gives up a way or a victim that the entry held.

A waiter's own failed compare frees nothing, so waiters never wake each other. The wake-up also
reaches a waiter whose decision to wait is still in the tracker-update staging register, so an
event in that cycle is not lost. A request resumes at once, without waiting, when a way of its set
is released in the cycle of its own decision, or when a way was passed over only because a younger
lookup names its line. Only a first lookup (a new Req, a replay or a MemWr) counts as such a younger
lookup, never a resume.

A MemWr whose line matches an active entry's line or victim takes no entry. It reads its set like
any lookup and is judged in S3 by the MemWr rule on the newest copy of the word, which includes a
result of an earlier lookup that is still in the staging register or on its way to the macro. The
outcome therefore follows the order in which the lookups entered S0. When another host's read of
the line entered S0 first, the writer is no longer the only sharer and the MemWr gets an error NDR.
When the MemWr is accepted, it is forwarded, its host is removed from the word and it gets Cmp. The
entry reads the set again when it resumes, so it sees the change. The MemWr's host answers the
entry's BISnpInv after that Cmp.

Req operations on one line are served in the order in which the slice accepted them. A Req for a
line that an entry or a queued request already names waits behind it, a replay keeps the line
reserved until it allocates, and a waiting entry keeps its line.

Banks and write queues
~~~~~~~~~~~~~~~~~~~~~~

A bank's four macros are single-ported. A read takes the port first, and the bank's four-entry write
queue writes its oldest word in a cycle without a read or a clear of that bank. A lookup writes its
word back only when the word changes or its hit way was corrected, so a host that reads a line it
already shares costs no write.

Every lookup uses the newest copy of each way of its set. In the cycle after its read, a word for
that way in the bank's write queue or in the staging register replaces the word from the macro, so
a word that leaves the queue after the read was launched is still seen. In S3 the word that the
previous lookup's compare put into the staging register replaces it as well. A retired entry's word
is thus never lost to a lookup whose read was already under way.

A corrected hit way is rewritten with the lookup's word. A corrected word in another way is written
back only when the lookup writes nothing else, in the write-queue place that the lookup was admitted
with. A word that is not written back is corrected again on its next read.

Conflict queue
~~~~~~~~~~~~~~

The conflict queue holds 16 requests. A Req enters it at S1, in the cycle of its tracker match, so
no retirement can fall between the match and the insertion. An entry that retires in that cycle is
not matched.

- The requests for one line form a chain in arrival order. The first waits for the entries it
  matched, its line's entry or the entry that holds its line as a victim, and becomes ready to
  replay when one of them retires.
- A replay skips the conflict-queue compare and is matched against the tracker only. If it matches
  an active entry again, it keeps its place and waits for that entry. Otherwise it allocates an
  entry in S1 and leaves the queue, and the next request of its chain waits for that entry.
- The line thus stays reserved from the retirement until the replay allocates, so new requests for
  it queue behind the replay.
- Ready replays of different lines enter S0 in an order that is free at the ports. The slice picks
  them in rotating order from the slot after the last one picked.
- RwD never enters the conflict queue.

Outputs and admission
~~~~~~~~~~~~~~~~~~~~~

The ``rsp`` and ``mem_req`` outputs each have a five-entry FIFO that the compare stage writes, so
its first place is S3 and four more stand behind it. The oldest grant drives the link from a
register. The ``bisnp`` output has a four-entry FIFO that the back-invalidate unit fills.

A lookup needs at most one place on each of ``rsp`` and ``mem_req``, one write-queue place in its
bank, a tracker entry when it allocates one and, for a new Req, one conflict-queue place. Since
nothing stalls after S0, S0 admits a lookup only when each of these has room for it and for every
lookup in S0 to S2 that could still claim it.

- On ``rsp`` and on ``mem_req``, the grants in the FIFO, the lookups in S0 to S2 and the new one
  must not exceed five. A grant that leaves in the same cycle is still counted, so no port ready
  reaches the admission logic.
- In a bank, the words queued, the staged write, the lookups in S0 to S2 that may write that bank
  and the new one must not exceed four, or five in a cycle in which the queue writes a word. A
  resume, a replay and a lookup from a holding register are checked against their own bank. A flit
  taken straight from its port is checked against every bank, so its address selects nothing on
  that path.
- A Req or replay needs a general tracker entry beyond the one that a lookup in S0 takes, and a
  MemWr any entry beyond it.
- A new Req needs a conflict-queue place beyond the one that a Req in S0 may take. A replay keeps
  its own place, and a resume needs none.

The five places follow from the loop. A lookup admitted at the end of cycle ``t`` is in S0 in
``t+1``, and its grant is in S3 in ``t+4``, from where it leaves at the end of ``t+4`` at the
earliest. The counts made in cycles ``t`` to ``t+4`` all include it. One lookup per cycle thus
keeps five places in use, and S3 with four behind it gives exactly five.

The ``bisnp`` output is not part of the count. Only the back-invalidate unit fills it, and that
unit waits for room. Conflict-queue room is needed only by new Req lookups. RwD, replays and
resumes therefore always progress, and a full conflict queue or a host that stops taking BISnp
cannot block the MemWr or the resume that would drain it.

Back-invalidate unit
~~~~~~~~~~~~~~~~~~~~

An entry that needs a back-invalidate loads its pending vector: the other hosts of its line, the
victim's hosts, or all 16 hosts in a set with a poisoned way. The unit picks one entry and host per
cycle with a BISnpInv still to send, into a send register that waits for room in the ``bisnp``
FIFO. The order is free at the ports. The BISnp carries the entry number, and the top adds the
slice and the slices' life to form the BI tag.

BIRsp is always accepted, so a back-invalidate depends only on the hosts answering and never on
M2S Req progress. A BIRspI counts only when its entry is back-invalidating and the BISnpInv to its
host has been sent and not yet answered. Any other BIRsp is discarded. When every host has answered,
the entry resumes at S0, reads its set again and is granted in S3. Hosts that it has
back-invalidated count as removed when it resumes, and a victim way that it already holds is reused
without a second back-invalidate.

Clear walker
~~~~~~~~~~~~

After every slice reset the clear walker writes the all-zero word to one set of all sixteen macros
per cycle. It bypasses the pipeline and writes nothing while the reset is asserted. It starts one
cycle after the release, because the slice registers its reset once, and finishes in 128 cycles, so
``clear_done`` rises 129 cycles after the release. The walker runs while the traffic clamps are
closed and the slice accepts no lookup. The interface specification gives the edges.


Top
---

Each head's M2S Req enters a port register, where the slice hash and the shared-region decode are
computed. The head's ``fakeregfile_128x64`` holds four queues of 32 entries, one for each slice and
its channel, so a request waiting for a busy slice never blocks one for another. Each queue has a
head register, which a request enters directly from the port register when the queue is empty and
no read of the register file is returning. The read is chosen from registered state alone, and it
never reads the row that is being written in the same cycle, since the register file then returns
the old word. ``head<n>_req_ready`` is high only while every one of the head's four queues can take
two more requests. RwD headers pass a port register into a four-entry register queue per head and
slice, and ``head<n>_rwd_ready`` is high only while each of these holds at most two. Shared and
pooled requests share these queues.

For each slice, a 4:1 round-robin crossbar takes shared Req from the four heads' queue heads into a
register that drives the slice's ``req`` input, and another does the same for RwD. Each crossbar
prefers the heads whose response queue from that slice holds fewer than two answers, and takes the
round-robin among those, or among all heads when none is preferred. A slice's answers then spread
over the heads, so that no response queue fills and holds the slice while other heads' ports idle.
For each
channel, an arbiter over the heads' Req and RwD queue heads takes pooled requests into a launch
register in the north band. It grants the least recently granted request, which is round-robin
order while all of them request. A head's Req and RwD share its answer place and rise together when
it frees, and reads and MemWr rise together with a returning credit, so a plain round-robin that
other grants had moved on would favour the lower of them every time. With this order every wait is
bounded by seven other grants. A pooled command crosses the slice row on M7 into a three-entry queue
in the south strip, which the launch side fills against credits. It then meets the slice's
``mem_req`` in a 2:1 round-robin in front of the channel's port register. A slice command that
loses the round-robin or meets a full port waits in a register there.

The top makes the pooled answers (Cmp for MemWr and MemClnEvct, Cmp-E for MemInv, BIConflictAck,
and error NDRs) when the launch arbiter grants the request, which for a MemWr is the moment it
enters the channel's in-order path. Each channel keeps one answer place per head, and a request
that needs an answer waits until its place is free.

Each slice's ``rsp`` output passes its clamp into four five-entry response queues in the north band
above the slice, one for each head. ``rsp_ready`` to the slice is a register, high only when each
of the four queues will have at least one free place after the cycle's arrivals and departures. An
answer for a busy head therefore holds only its own slice, and never the answers that other slices
send to idle heads. A per-head 8:1 round-robin takes from the four slices' queues for that head and
from the four channels' pooled answers into a two-entry queue whose oldest entry drives
``head<n>_rsp``. In every other cycle, the slice queues that hold at least four answers are served
first, by a round-robin of their own, so that no slice stops for one nearly full queue while its
other queues drain. The plain round-robin of the other cycles bounds every wait. ``bisnp`` passes
its clamp into a two-entry queue above the slice, and a per-head 4:1 round-robin takes from these
into a two-entry queue that drives ``head<n>_bisnp``. The queue above the slice is emptied while
the slice reset is asserted. The power controller counts the releases of the slice reset in five
bits, and a BISnp takes that count, the life, into its BI tag as it enters the head's queue.

Each head's BIRsp enters a two-entry queue. A BIRsp whose opcode is not BIRspI is dropped as it
arrives. The rest go to the slice that their BI tag names, through a 4:1 round-robin and a register
per slice, which discards a BIRsp whose life is not the present one.

Every slice output enters top logic through a clamp in one of two groups. The status clamps cover
``clear_done``, ``idle`` and the ECC outputs. The traffic clamps cover all other outputs, the scan
outputs included. A closed clamp drives 0.

The valids that the top drives into a slice (``req``, ``rwd`` and ``birsp``) are the crossbar and
BIRsp registers ANDed with the traffic-clamp enable, so a slice whose traffic clamps are closed
never sees a transfer. The clamp state in the cycle in which a request leaves its crossbar register
decides, once, whether the slice takes it or the top answers it. Each request is therefore answered
exactly once, also when the clamps open or close under traffic.

While a slice's traffic clamps are closed, the top answers for it. A shared Req or RwD in the
slice's crossbar register gets an error NDR through that slice's response queue for its head, Req
before RwD when both are for one head. Every BIRsp bound for the slice is discarded. Pooled traffic
behind it in the same head queue keeps moving.


Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Structure
     - Depth
     - Set by
   * - tracker, per slice
     - 12, two for MemWr only
     - cell count at first synthesis, within 12 to 24
   * - conflict queue, per slice
     - 16
     - one request from every host for one line
   * - ``rsp`` and ``mem_req`` FIFOs, per slice
     - 5
     - the places of the admission loop, S3 included
   * - ``bisnp`` FIFO, per slice
     - 4
     - the unit waits for room, so its depth only smooths bursts
   * - holding register, per slice ``req`` and ``rwd`` input
     - 1
     - one transfer that admission did not take
   * - write queue, per bank
     - 4
     - one place for each lookup in S0 to S2 and the staged write
   * - head queue, per head and slice
     - 32
     - 128 rows of the head buffer shared by four slices
   * - RwD queue, per head and slice
     - 4
     - one round of the 4:1 round-robin
   * - response queue, per slice and head
     - 5
     - two for one stream at full rate, three for collisions
   * - BISnp queue, per slice
     - 2
     - one arriving and one leaving per cycle
   * - ``rsp`` and ``bisnp`` port queue, per head
     - 2
     - one arriving and one leaving per cycle
   * - BIRsp queue, per head
     - 2
     - one arriving and one leaving per cycle
   * - pooled queue, per channel
     - 3
     - the credit loop from the launch register, used in the cycle the credit returns
   * - pooled answers, per channel and head
     - 1
     - one answer at a time, while the next request waits in its head queue

A lookup holds its tracker entry from its allocation in S1 until it retires, and another lookup can
take the entry five cycles after the allocation when nothing delays the write. A write waits longer
while its bank is read. At one lookup per cycle about five of the ten general entries therefore hold
lookups in flight, and the rest hold requests that wait for back-invalidates or for a way. The entry
number has 5 bits in the BI tag, which covers 24 entries.

Sixteen hosts each keep at most one request per line, so the conflict queue can hold every other
host's request for one line while the first is served.

A response queue receives at most one entry per cycle from its slice and gives one per cycle to
its head. Because ``rsp_ready`` is registered, a queue with one entry arriving and one leaving
needs two places to stay ready. The other places absorb cycles in which several slices answer the
same head. Five places, with the crossbar preference and the head arbiter's turns for nearly full
queues, is the size that the workload run checks.


Size at first synthesis
-----------------------

The tracker count is the package constant ``TRACK_ENTRIES``, set from the first synthesis of the
trial netlist. That run gave the following slice sizes, with the sixteen macros counted. Each entry
costs about 740 cells.

.. list-table::
   :header-rows: 1
   :widths: 30 30

   * - Tracker entries
     - ``dir_slice`` cells
   * - 12
     - 28,262
   * - 14
     - 29,742
   * - 16
     - 31,320
   * - 18
     - 32,632
   * - 20
     - 34,166
   * - 22
     - 35,577
   * - 24
     - 37,025

Twelve entries bring the slice nearest its estimate, so ``TRACK_ENTRIES`` is 12. No smaller count
is accepted, so the slice stays above the estimate.

The top's own logic, without the slices, gave 37,404 cells in the same run, far above its estimate.
The plan's register queues are the cause, because the estimate did not count them. The RwD queues
alone hold about 4,080 registers, and the head registers, the response queues per slice and head
and the channel merges add more. Every register also costs two cells, a flip-flop and an inverter,
because ASAP7's scan flip-flops have only an inverted output. The design keeps every function, and
no logic is added or removed to approach the estimate.

Synthesis of the current RTL, after the change of the response path (five-entry response queues,
the crossbar preference and the head arbiter's turns), gives 38,799 cells and 11,533 registers for
the top's own logic.

The planned sizes are therefore corrected to those of the frozen RTL. A slice is about 29,200
cells with twelve tracker entries (29,202 at synthesis), and the top's own logic about 39,400
(39,353). The slice is over its estimate of 26,000 by the tracker entries, since twelve is the
smallest count that the pipeline accepts. The top is over its estimate of 16,000 by the register
queues and the inverted-output scan flops described above. Neither level is padded or cut to
approach an estimate. The sign-off limits set twice each estimate, and the size check allows
1.5 times that setting, so both levels pass it.


Hit latency
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Register that holds the request or its grant
   * - 0
     - request transferred at ``head<n>_req``
   * - 1
     - port register, hash and decode
   * - 2
     - queue head register
   * - 3
     - crossbar register
   * - 4
     - slice S0
   * - 5
     - slice S1
   * - 6
     - slice S2
   * - 7
     - slice S3
   * - 8
     - ``mem<c>_req`` port register after the clamp and merge, and the north-band response queue after
       the clamp
   * - 9
     - ``head<n>_rsp`` port register after the per-head arbiter

The figure ``hit_latency_cycles`` counts from the cycle of the request's handshake at the head
port, cycle 0, to the later of the cycle in which the memory command is valid at the memory port
and the cycle in which the completion is valid at the head port. An uncontended hit puts
its memory command at the memory port in cycle 8 and its completion at the head port in cycle 9, so
it gives 9, one under the limit. Counted to the handshakes instead, with the host and the channel
ready, the same hit takes 10 cycles, which is still within the limit.


Throughput
----------

A slice admits one lookup per cycle into S0 and reads one bank per cycle. The admission count keeps
that rate while the links take a grant every cycle. Each channel carries one command per cycle, a
64-byte line per nanosecond, which is what a DDR5-8000 channel moves. Lines that share the bank
bits, each changing its word, alternate reads and writes on one bank and run at one lookup every
two cycles at most. The strided run measures that rate.

The heads can offer two lookups per cycle each (Req and RwD), eight in all, against four that the
slices take. The response ports then set the limit. Each head's ``rsp`` port carries at most one NDR
per cycle, four in all, and the four slices together can produce four per cycle. With random
destinations the answers for one head come in bursts, and a cycle in which a head's port idles while
another head's answers wait can never be made up. When every lookup needs an NDR, the least slice
therefore stays a little under 990 lookups per 1,000 cycles (979 in the workload run at seed 1). The response queues per slice and head, the crossbars' preference for heads with
few queued answers and the head arbiter's turns for nearly full queues keep that loss small. With
one response queue per slice, an answer for a busy head would block the answers behind it for idle
heads, and random destinations would saturate near 655 lookups per 1,000 cycles. The memory ports
carry one command per lookup from their own slice, so they see no such collisions in shared
traffic.

The sustained workload therefore sends part of its Req as MemRdI, which get a memory command and no
NDR, so that the NDRs stay below the capacity of the head ports. Every lookup still hits a line
shared by all 16 hosts, so the workload is also the peak case for power. It picks each line at
random from 1,024 a slice (two in every set of every bank), which every host has read beforehand,
so two lookups can meet on one line and then wait in the conflict queue. Each head offers a Req in
every cycle from a random host behind it, 45% of them MemRdI and the rest MemRdS, and skips the
cycle when four picks all name a line for which that host already has a request open. In half of
the cycles each head also offers a MemWr to one of 64 lines a slice that no host holds.
``lookups_per_kcycle`` is the directory's lookup rate, the lookups that each slice accepts over
12,000 cycles after 2,000 cycles to settle, taken for the least of the four slices.

Because every request picks its slice at random and the heads take requests no faster than the
slices serve them, the backlog of one slice wanders up and down with nothing that restores it. A
slice whose backlog runs out in all four heads idles while the others stay busy. With 32 entries
a queue the least slice therefore varies with the random sequence: 995 lookups per 1,000 cycles
at seed 1, 971 to 995 over 32 seeds.

Clocks
------

``clk_core`` has a period of 1.0 ns and clocks all logic but the AXI4-Lite register block.
``clk_cfg`` has a period of 2.0 ns and enters on the west edge beside the AXI4-Lite port that it
times. The chip's clock generator divides it from ``clk_core``, so its rising edges fall on
alternate rising edges of ``clk_core``. Which ones is unknown to the design. Paths between the two
clocks are synchronous and timed over one ``clk_core`` cycle, so they need no synchronizer, and the
constraints time both clocks together.

The control registers live on ``clk_cfg`` and reach ``clk_core`` as levels. ``IRQ_STATUS``,
``ECC_LOG<k>``, ``ECC_COUNT<k>`` and the status that ``PWR_STATUS`` shows live on ``clk_core``, and
``clk_cfg`` reads them as levels, so no event crosses from ``clk_core`` to ``clk_cfg``. A write that
clears one of them is decoded one ``clk_cfg`` cycle before BVALID rises. ``clk_core`` registers the
decode and acts on it once, in its first cycle after BVALID rises. The register block lets at least three ``clk_cfg``
cycles pass between two such pulses. ``irq`` comes from a ``clk_cfg`` register.

The slices use ``clk_core`` only. ``rst_n`` and ``pwr_dir_good`` are asynchronous and pass a
two-register synchronizer on ``clk_core``. No register has an asynchronous reset, because no ASAP7
scan flip-flop has one.

Setup uncertainty is 30 ps on ``clk_core`` and 60 ps on ``clk_cfg``. Hold uncertainty is 8 ps.
Setup and hold are signed off at SS (0.63 V, 100 C) and at FF, with 5% OCV.

Clock trees
~~~~~~~~~~~

Both clocks enter on the west edge, ``clk_core`` at y = 147.5 um, level with the north band, and
``clk_cfg`` beside it. The slice row runs from x = 28 um to x = 650 um, and each slice's clock pin
sits on its north edge above its centre, at x = 114, 270, 425 and 581 um. The farthest slice pin
is therefore 580 um from the port, and the clock's insertion delay at the top is set by how fast
that distance is covered and by the slice's own tree behind its pin.

Every buffer and delay cell of the trees is LVT. RVT buffers at SS took 60 to 85 ps a stage, and
the clock buffers are too few for their leakage to count. The clock gates and flops keep the
threshold that synthesis and repair give them, which for most clock gates is SLVT.

``clk_core`` at the top has two parts below one root buffer (BUFx24) at the port.

- The slice trunk feeds the four slice clock pins and nothing else. A BUFx16f at the port and
  BUFx16f repeaters at most 120 um apart run along y = 138 um, just north of the slice row, to the
  middle of the row (x = 348 um). There a buffer drives two branches, each with one repeater, to a
  buffer midway between the two slices that it feeds (x = 192 and 503 um), and each of these
  drives its two slice pins over 78 um. Every path from the root to a slice pin has the same six
  cells and the same 580 um of wire, so the four pins are clocked together, and no other load hangs
  on the trunk. Its nets are routed on M6 and M7. The trunk is placed by script before the tree is
  built and kept as placed afterwards.
- The register tree is built by the tree builder from the same root for the top's registers and
  clock gates, with BUFx4 to BUFx24 cells, leaf clusters at most 10 um across and a skew limit of
  30 ps. The builder balances the registers against the trunk and the slices' insertion delay,
  which it reads from the slice's timing view, and adds whatever delay that balance needs inside
  the tree. The view's ``max_clock_tree_path`` arc is set by the slice's latest registers and its
  ``min_clock_tree_path`` arc by its SRAMs, so the middle of the two lies below the slice's mean
  register arrival. The balance is therefore judged on the layout, by the top's mean register
  arrival against the slice pin's arrival plus the slice's own mean.

No delay is added to the slices' side. Each head buffer's ``wclk`` and ``rclk`` pins hang on a BUFx8 of their
own beside the macro, fed one tree level above the register leaf nearest the pins. The same rule
serves all four buffers, and every head buffer sits at the same place above its slice, so all four
are clocked alike and near the registers around them. The tree builder would otherwise put the
macros on a macro tree of their own, apart from their registers.

``clk_cfg`` has its own tree of 162 registers, about 200 ps deep. It is delayed at its root by a
chain of LVT BUFx4 cells, the trees' own kind, until the mean arrival at its registers meets that
of ``clk_core``'s registers at SS, within half a stage, so that the chain scales over the corners as
the trees do. Hold buffers in the chain had left ``clk_cfg`` 22 ps early at TT and 29 ps at FF.
The chain's cells still lose more of their delay from SS to FF than the trees, whose long wires
do not scale with the corner, so ``clk_cfg`` aimed at ``clk_core``'s mean at SS came about 10 ps
early at FF on the builder's estimate and 20 ps early once routed. It is therefore aimed 4 ps late
at SS. The two must stay within 15 ps of each other at SS, TT and FF.

Inside a slice, ``clk_core`` is one tree from the pin to 6,336 registers, the clock gates and the
16 SRAMs, with BUFx4 to BUFx12 cells, leaf clusters at most 10 um across, and a skew limit of 30 ps.
A clock gate whose registers lie on both sides of an SRAM column is copied to each side before the
tree is built, because a leaf wire round the column's end missed the clock slew limit. Each SRAM's
clock pin hangs on a BUFx8 of its own, fed three levels above its nearest register leaf, which
clocks the SRAM 40 to 60 ps before its registers. The read path from the SRAM into the decoders,
the slice's longest, gains that time, and hold into the SRAM pins is repaired.

In ``scan_shift`` every clock gate passes the clock, since ``scan_en`` is its test enable, and the
trees are the same. After the tree is built, every clock net, driver and sink is kept as built
through repair and routing.


Power domains and clamps
------------------------

Each slice runs on VDD_DIR with its own grid. The top runs on VDD, and both share VSS. The board
regulator switches VDD_DIR off when the device is configured for pooling only. The clamps are
ordinary AND2 cells behind the wrapper ``dir_clamp``, kept through synthesis and placed next to the
top's registers that they feed. The power controller in the top opens and closes them and drives
the slices' reset. It has four states (off, hold, clear and on) and follows the sequence in the
interface specification. When power-good falls while the traffic clamps are open, it closes every
clamp, asserts the slice reset and sets ``PWR_CTRL.iso`` itself, so that software must run the
power-up sequence again. With the slice outputs unknown and the clamps closed, every output of
``dir_top`` stays known.


Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Mode
     - What is timed
   * - ``slices_on``
     - the functional design at 1.0 ns and 2.0 ns. This is the main mode.
   * - ``slices_off``
     - at the top, the design with the clamp enables held closed. At the slice level, the slice held
       in reset.
   * - ``scan_shift``
     - ``scan_mode`` and ``scan_en`` high, both clocks at 10 ns

The period in ``scan_shift`` is the tester's 100 MHz.


Test
----

Every register is a scan flip-flop. The top and each slice have chains of their own, stitched by
location after the first global placement. Clock gates take ``scan_en`` as their test enable. A
chain keeps to one clock or passes a lockup latch. The interface specification gives what
``scan_mode`` forces, and the integration notes list the chains. The spare flops of section Spare
cells are scan flip-flops on no chain, with their scan pins tied low.

Every mode holds ``scan_en`` constant, so its own paths into the scan enables and the clock gates'
test enables are timed apart: in flat timing across both levels with the ``scan_shift``
constraints and its case analysis lifted, against the scan ports' budgets, at SS and FF. The top's
clock-tree stage repairs their hold the same way, with delay cells in front of each pin that
``scan_en`` reaches under the hold margin.


Floorplan
---------

The slices sit in a row, slice 0 at the west, with channels of at most 10 um between them. The
channels hold no top logic, and the top's wires cross the slice row on M7. The top's logic lies in
three regions.

- The north band holds the head port registers, the buffer of head ``n`` above the columns of
  slice ``n``, the crossbars, the response queues and arbiters, and the pooled launch registers.
- The south strip holds the ``mem_req`` clamps, the pooled merge and the memory port registers,
  each under its slice.
- The west block holds the AXI4-Lite registers, the power controller and the synchronizers.

The top's spare cell groups stand in these three regions only, and a slice's groups in its own rows
beside the macros (section Spare cells).

Head ``n`` has its pins on the north edge above slice ``n``, and channel ``c`` its pins on the south
edge below slice ``c``. The AXI4-Lite port, ``irq``, power control, clocks, reset and scan pins sit
on the west edge. The head buffers keep the kit's orientation (R0), with their pins on the west
edge facing the logic beside them.

Inside a slice the sixteen macros stand in four columns of four, one column a bank. The macro's
signal pins are on its west edge. Columns 0 and 2 are mirrored (MY), so columns 0 and 1 face each
other across one channel and columns 2 and 3 across another. Each channel holds its two banks'
SEC-DED decoders and tag compares beside the macro pins. The tracker, conflict queue and
back-invalidate unit lie in the centre, between columns 1 and 2. The ``mem_req`` pins are on the
slice's south edge, and all other pins on its north edge.

The outline is set from the first synthesis. The core holds the cells and the macros at 56%
utilization, so its area is the synthesized cell area plus 5,778 um\ :sup:`2` for the sixteen
macros (16.72 um by 21.6 um each), divided by 0.56. The width follows from the four columns
(66.9 um), the two decoder channels and the centre, and the height from the area. At an assumed
0.14 um\ :sup:`2` per cell, the slice's cells at first synthesis take about 4,000 um\ :sup:`2`,
which gives a core near 130 um square. Four such slices and their channels are about 550 um wide,
and the longest response path, from slice 3 to head 0, about 415 um. The utilization of 56% is
deliberately high, to keep the die small.

At the RTL freeze both outlines were fixed as numbers in the flow settings, so that no later
synthesis moves them. They come from the floorplan of the fourth ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Core (um)
     - Die (um)
     - Die area (um\ :sup:`2`)
   * - ``dir_slice``
     - 152.928 x 119.880
     - 155.088 x 122.040
     - 18,926.9
   * - ``dir_top``
     - 648.648 x 198.720
     - 650.808 x 200.880
     - 130,734.3

The slice's height follows from the four macro rows and the north and south bands, and its width
from 56% of the frozen netlist. The top's width follows from the west block and the four slices,
and its height from the south strip, a slice and the north band. The floorplan stops if the slice
row no longer fits, and an outline check holds each die to these numbers.

.. figure:: layout_slice.png

   The routed slice: the four macro columns with the decoder channels between columns 0 and 1 and
   between columns 2 and 3, the centre between them, the ``mem_req`` pins on the south edge and
   every other pin on the north edge.


Spare cells
-----------

Both levels carry groups of spare cells, so that a later fix to function or timing can be made in
the metal layers alone. A group holds a tie-low and a tie-high cell and a fixed mix of spares. The
mix follows each level's own cell use, counted by function in the routed netlists of release 1.1:
a scan flop of the kind that the level's registers use, the two commonest two-input and three-input
functions, inverters, a 2:1 mux, buffers of two sizes and a hold delay cell. The kit has no MUX2
cell, so an AO22 stands in, with one of the group's inverters on its select. Every spare is RVT,
since a metal-only fix cannot change a cell's threshold.

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 48

   * - Kind
     - Cell
     - Per group
     - Use counted at release 1.1
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - the scan flop of both levels
   * - ``and2``
     - ``AND2x2_ASAP7_75t_R``
     - 2
     - commonest two-input function at both levels (1,382 in a slice, 1,674 in the top)
   * - ``xor2``
     - ``XOR2x2_ASAP7_75t_R``
     - 2, slice only
     - second in the slice (1,327)
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - 1, top only
     - second in the top (503)
   * - ``ao21``
     - ``AO21x1_ASAP7_75t_R``
     - 2
     - commonest three-input function at both levels (540 and 1,237)
   * - ``and3``
     - ``AND3x1_ASAP7_75t_R``
     - 1, slice only
     - second in the slice (526)
   * - ``oai21``
     - ``OAI21x1_ASAP7_75t_R``
     - 1, top only
     - second in the top (1,062)
   * - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - 3 slice, 2 top
     - inverters, also the mux's select
   * - ``mux``
     - ``AO22x1_ASAP7_75t_R``
     - 1
     - 2:1 mux with an inverter
   * - ``buf``, ``bufx4``
     - ``BUFx2_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_R``
     - 2 and 1 slice, 1 and 1 top
     - buffers of two sizes
   * - ``delay``
     - ``HB1xp67_ASAP7_75t_R``
     - 1
     - hold delay cell

A slice group thus holds 17 spares and a top group 14. The spares come to about 2% of each level's
logic cells, counting neither fill, taps, tie cells, clock-tree cells (the cells that drive a clock
net, clock gates included) nor the spares. Every register must lie within 30 um of a spare flop and
every logic cell within 30 um of a spare gate, measured between cell centres. The spare report
(``make spares-slice`` and ``make spares-top``) holds each routed layout to a share of 1.8% to 2.6%,
to both reaches and to every spare being present and unused.

Groups are placed where the logic is. Each region is cut into squares of about the group pitch. A
square that holds at least 40 logic cells gets a group at the centre of those cells, and an emptier
square gets one at its own centre unless a keep-out covers it, so that cells added by later stages
(port buffers, hold buffers) still find a spare. A group is then moved out of any keep-out, and the
legalizer places its cells.

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 12 26

   * - Level
     - Regions
     - Pitch
     - Groups
     - Spares in the routed layout
   * - ``dir_slice``
     - the core's rows, outside the macros' 1.08 um keep-outs
     - 20 um
     - 40
     - 680, 1.97% of 34,466 logic cells
   * - ``dir_top``
     - the north band, the south strip and the west block, outside the slice row with its
       keep-out (which covers the slice channels) and the head buffers' keep-outs
     - 28 um
     - 101
     - 1,414, 2.22% of 63,710 logic cells

The groups are inserted at placement, after the scan chains are stitched, so no chain takes a spare
flop, and before repair. Every input of a spare is on its group's tie net and every output is open.
A flop's inputs (``CLK``, ``D``, ``SE``, ``SI``) are on the tie-low net, so its clock is stopped and
it is out of shift. ASAP7 scan flops have no asynchronous reset, so there is no reset pin to hold.
A gate's inputs are on the tie-high net. The gates, tie cells and tie nets are kept (dont_touch),
so no repair resizes, removes or buffers them. The spare flops are not kept, because a kept flop
stops the clock tree builder. Timing sees them as unclocked registers, which the flow's constraint
check accepts only for a spare flop whose clock pin is on its group's tie-low net.

A top spare is on VDD. A slice spare is on the slice's own VDD, which is VDD_DIR at the top, so it
loses power with its slice.

A spare flop is put into service by moving its ``CLK`` pin from the tie net to the nearest leaf
clock net of its domain that no clock gate drives, and its ``D`` pin to the new logic. ``SE`` and
``SI`` stay on the tie-low net, so the flop joins no chain and has no scan coverage. A reset must
be built in its ``D`` logic. An unused input of a spare gate stays on the tie net that leaves the
gate's function intact (high for an AND input, low for an OR input). A fix on a path from a slice
to the top keeps the clamp rule of section Power domains and clamps. A top spare may take a slice
output only after its clamp AND, while a slice spare may drive a slice output, since the top's clamp
follows it.


Power grid and IR drop
----------------------

A slice routes signals on M1 to M5. Its grid has followpin rails on M1 and M2, vertical M5 straps
that also take the macros' M4 supply pins, and horizontal M6 straps, which are the slice's VDD and
VSS pins. The top routes signals up to M7 and carries VDD, VDD_DIR and VSS on M8 and M9. VDD_DIR
straps run over the slices only and meet each slice's M6 pins through via stacks. The IR analysis
is fed at the bump sites, which the integration notes describe.

Static drop is proportional to current, so 3% at 1.25 times peak power is 2.4% at peak, 16.8 mV of
0.7 V. Since the top's and the slice's drops add on VDD_DIR, the top's grid from bump to slice pin
takes 1.6% (11.2 mV) and each slice's own grid 0.8% (5.6 mV). VDD feeds the top alone and is held
to the top's 1.6% as well.

Peak is four slices at one lookup per cycle with every line shared by 16 hosts, so the power
workload of each level is that case. The slice's power run fills every way of every set with lines
shared by all 16 hosts and then takes one MemRdS per cycle from random sharers over all banks. The
top's power run is the sustained workload (section Throughput), and the top takes each slice's
power from the slice's own run. The estimate counts 3 mW for each directory macro and each
head buffer. The logic counts about 0.4 uW per cell at the cell counts of the first synthesis,
which is about 0.8 fF switched per cell and cycle at 0.7 V and 1.0 GHz.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Rail
     - Macros
     - Logic
     - Peak
     - Current at 1.25 times peak
   * - VDD_DIR (four slices)
     - 64 x 3 mW = 192 mW
     - 45 mW
     - 237 mW
     - 424 mA
   * - VDD (top)
     - 4 x 3 mW = 12 mW
     - 15 mW
     - 27 mW
     - 48 mA

At peak each bank is read one cycle in four, so counting every macro at 3 mW is conservative. The
power run on the workload's activity replaces the logic estimate (to be measured).


Slice port budgets
------------------

Every slice port is registered on both sides of the boundary. The top's side of each boundary path
takes at most 60% of the cycle, which is 600 ps at 1.0 GHz. It covers the top register's clock to
output and the wire to the slice pin, or the wire from the slice pin, the clamp and the top
register's setup. The slice keeps 400 ps, of which the 30 ps setup uncertainty leaves 370 ps for
its own logic.

The slice's constraints therefore set an input delay of 600 ps on every slice input and an output
delay of 600 ps on every slice output, against ``clk_core``, with minimum delays of 0 ps. In
``scan_shift`` the same split is 60% of the 10 ns period. Hold across the boundary is checked by
flat timing of both levels.

The top's final report lists, for every slice pin, the longest top side over all its paths at SS
(``reports/final_block_paths.tsv``): from the slice's output pin to the capturing register's data
pin, or from the launching register's clock pin to the slice's input pin. The top's registers are
clocked some 200 ps after the slices' pins, so a path from a slice output can take more than its
600 ps and still meet setup. The layout's clock tree, global route and route stages therefore bound
every path from a slice output to a top register by the slice's own delay to its pin plus 600 ps,
and the repair aims under that (record "Slice pin paths held to their budget"). The ready outputs
get 630 ps there: each slice's ready reaches the ingress of all four heads, and head 0 sits 470 um
from slice 3, so these paths carry the clamp, the ingress logic and up to 470 um of wire. Every
slice pin path of the released layout keeps to 600 ps; the run record of each release lists any
path over it.


Timing closure
--------------

Both levels are timed in the flow on the parasitics that sign-off uses. After detailed routing, a
first repair works on the router's own extraction, which reads long clock nets up to 18% lighter
than sign-off's and so clocked the slices about 16 ps later in sign-off than in the flow. The route
stage then writes the routed DEF, extracts it in OpenROAD with the kit's rules and the platform's
via resistances, which gives sign-off's parasitics net for net, and repairs setup and hold on them.
Each round reroutes only the nets whose pins changed, extracts again and is kept only if it gains.
The final stage times the filled layout on the same extraction, and the slices' timing views are
written from it.

.. list-table::
   :header-rows: 1

   * - Margin at the end of routing
     - Slice
     - Top
   * - setup, SS
     - 30 ps
     - 30 ps
   * - hold, FF
     - 10 ps
     - 10 ps

The setup margin is the 25 ps that sign-off must show, plus 5 ps for the flow's remaining
difference from sign-off. Every layout session times the inputs of a gate that carry one signal
one by one, as sign-off's timer does. After the final stage, two sessions with one corner loaded
each, as in sign-off, write every endpoint's setup slack at SS and hold slack at FF; there each
output delay counts from its reference register's clock arrival of the check's own side, as
sign-off's timer counts it (record "Timing correlation: inputs that switch together"). ``make
timing-correlation`` compares the 20 worst of each with sign-off's after a sign-off run, paths to
output ports included. Each must lie within 5 ps, and both must name the same worst path.


Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 26 20 26 28

   * - Item
     - Target
     - Measured by
     - Result
   * - throughput, ``lookups_per_kcycle``
     - at least 990
     - top bench, workload run
     - to be measured
   * - hit latency, ``hit_latency_cycles``
     - at most 10
     - top bench, workload run
     - to be measured
   * - SLVT share
     - at most 28% of cells at each level
     - synthesis and placement runs
     - 6.7% slice, 2.9% top, at first synthesis of the trial netlist
   * - slice utilization
     - 56%
     - slice floorplan run
     - to be measured
   * - static IR drop at peak
     - 1.6% top, 0.8% slice
     - IR analysis of each level
     - to be measured
   * - slice cells
     - nearest the estimate, within the accepted tracker counts
     - first synthesis of the trial netlist
     - 12 entries, see Size at first synthesis
   * - top cells
     - about the estimate
     - synthesis of the current RTL
     - 38,799, far above, with its cause under Size at first synthesis

Synthesis maps to LVT, RVT and SLVT cells and holds SLVT to the share above at each level. The
throughput and the hit latency are counted as the sections above define them, and the hit latency
figure is the largest over uncontended hits.


Protocol models
---------------

Two small models check the protocol. The message model runs two hosts, two lines and a one-way
set, so that evictions happen, with every request, BISnp and BIRsp on separate channels. A message
that a state does not expect is an error. The pipeline model runs one bank cycle by cycle, with the
tracker, the conflict queue, the write queue and S0 to S3, and only the stalls and bypasses of the
plan as fixed. Both check single ownership, that no read follows a lost write-back, order and
deadlock. The notes beside the models give each run, its result and what each model leaves out.
Both models pass with the rules of this specification while the hosts keep the host rules. Each
fault they showed is a row of the design review and becomes a directed test of the slice bench.

The models found three rules that the plan did not state. The slice keeps them.

- An entry that writes nothing still wakes its waiters when it retires.
- A wake-up is never lost for a lookup that is on its way to the conflict queue. The slice inserts
  into the queue in the cycle of the tracker match, and a replay is matched again in S1.
- A MemWr to a poisoned line cannot be refused, because its owner is unknown. Owning a line before
  writing it is a host rule, and the MemWr error NDR is a best-effort check.

Their writer also had to fix the host rules that the interface specification lists: BIConflict
only for an outstanding Req, BIRspI held back until the Cmp of the host's own MemWr for that line,
and the host's answer to BIConflictAck.

The slice differs from the models in these points.

- A request that waits for a way, or for the entry that holds its line as a victim, keeps its
  tracker entry in the slice. The models put it in the conflict queue.
- Ready replays of different lines leave the slice's conflict queue in rotating order from the slot
  after the last one picked. The models take the oldest first.
- A waiting entry resumes only when a way of its set becomes free, and an RwD that has waited a
  cycle goes ahead of resumes and replays. The models wake the oldest set waiter at a retirement in
  the set and give resumes the first place at S0.


Risks
-----

The tracker match compares a 43-bit line with every entry's line and victim and allocates in the
same cycle. It is the first unit written and timed. The four macros of a bank deliver 256 bits to
four decoders, so each decoder stands beside its macro's pins, and S3 holds the last newest-word
selection, compare, way select and next state in one cycle. The clamp and the merge sit inside the
hit latency, so they are single gates next to the port registers. The crossbars and response
arbiters carry 64-bit buses across up to three slice widths in one cycle, and the pooled path
crosses the slice row on M7 in one cycle without buffers.
