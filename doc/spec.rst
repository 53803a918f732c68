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
     - bit ``h`` set when host ``h`` may hold the line
   * - [56:53]
     - owner
     - the host that holds the line in E
   * - [63:57]
     - check
     - SEC-DED check bits

In S the sharer vector lists the hosts and the owner field is 0. In E the owner field names the
owner and the sharer vector holds the owner's bit alone, so the back-invalidate unit takes its
pending vector from the sharer vector in both states. A poisoned word has state 3 and every other
data field 0. A line whose last sharer leaves goes to I.

Tag, state, sharers and owner make 57 data bits. Single-error correction of 57 bits needs ``r``
check bits with 2\ :sup:`r` >= 57 + ``r`` + 1, which gives ``r`` = 6. Double-error detection adds
one more, so seven check bits fill the 64-bit word exactly.

The code is a Hsiao code. Every column of its 7 x 64 parity-check matrix has odd weight, and no two
columns are equal. A 7-bit vector of odd weight has 7 choices of weight 1, 35 of weight 3, 21 of
weight 5 and 1 of weight 7, which is 64 in all. The matrix therefore uses every odd-weight column
exactly once. The seven check bits take the columns of weight 1 and the 57 data bits the other 57
columns. Only the order of the data columns is left to the encoder and decoder in the RTL. The
testbench never depends on it, because it injects errors by flipping stored bits.

The following properties follow from that choice.

- A given row holds a 1 in 32 of the 64 odd-weight columns. Each check bit is therefore the XOR of
  31 data bits, and each syndrome bit the XOR of 32 stored bits, five levels of two-input XOR.
- A zero syndrome means no error. An odd-weight syndrome equals exactly one column and names the bit
  to flip, which is a check bit when the syndrome has weight 1. A non-zero syndrome of even weight
  is a double-bit error.
- The all-zero word is a codeword with state I. The clear walker writes it, so a cleared directory
  reads without error.
- Each row has an even number of ones, so the all-one word is also a codeword. It would decode
  cleanly with state 7. To avoid trusting such a word, the slice treats a word whose state code is
  above 3 exactly like a double-bit error.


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
with another host's old copy.

BIConflict comes from a host that received a BISnp while its own request for that line was
outstanding. It passes S0 to S3 without a tracker entry or a directory read and is answered with
BIConflictAck on the slice's ``rsp`` output, behind every NDR that the slice sent earlier. The top
never reorders one slice's responses to one head, so the host sees the ack after any completion of
its request that the directory ordered first.

Misses and victims
~~~~~~~~~~~~~~~~~~

A MemRdS, MemRdA or MemInv that misses installs its line in a way of its set. It takes a way in I if
one is eligible. In a full set it evicts a victim, which is back-invalidated at its sharers or owner
before the new line is written over it. A way is not eligible while an active tracker entry holds
it as its line or its victim, while its line matches a lookup in S1 or S2, or while it is poisoned.
Which valid eligible way is evicted is free, and the testbench judges the eviction by the BISnps
that the victim's hosts receive.

A miss with no eligible way waits in the conflict queue and replays when any entry that holds a way
of its set retires. If all four ways of its set are poisoned, it gets an error NDR.

Double-bit errors
~~~~~~~~~~~~~~~~~

A double-bit error in any of the four words that a lookup reads gives that request an error NDR,
whatever its opcode. The way is rewritten as poisoned, the error's bank, set and way are reported
on the slice's status outputs, and the top raises the interrupt. A poisoned way never hits and is
never a victim. Because its tag is lost, a later MemRdS, MemRdA, MemRdI or MemInv that misses in
that set first sends BISnpInv for its own line to all 16 hosts, requester included, and then goes
on as a miss. A MemWr or MemClnEvct that misses in a set with a poisoned way never triggers this
broadcast. The MemWr is forwarded and completed at once under the MemWr rule, and the MemClnEvct
gets Cmp. Only a directory clear removes the poison.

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

Because a pooled write is completed only once it is in the channel's in-order
path, every later request for that line reaches memory behind it.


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
     - input select. The bank read of the selected lookup is launched from S0.
   * - S1
     - 5
     - tracker match of the line against every active entry's line and victim, free-entry choice
       and allocation in the same cycle
   * - S2
     - 6
     - the bank's four words from the macros and their SEC-DED correction
   * - S3
     - 7
     - newest-word selection, tag compare, way select, victim choice, next state and grant.
       S3 drives the slice's outputs.

The pipeline never stalls after S0. Every decision that needs room later is taken when a lookup
enters S0.

Input select
~~~~~~~~~~~~

S0 takes at most one lookup per cycle, in this priority: a back-invalidate resume, then a replay
from the conflict queue, then RwD, then Req. ``req_ready`` and ``rwd_ready`` are registered. A
resume or replay that is waiting keeps both low for the cycle in which it enters, and an RwD that is
waiting keeps ``req_ready`` low. The two are never high in the same cycle.

Tracker
~~~~~~~

In S1 a Req or MemWr that matches no active entry allocates a tracker entry. A BIConflict takes
none, and a resume keeps its own. The last two free entries are kept for RwD, so a MemWr always
finds an entry while Req lookups wait for back-invalidates.

An entry records its line, the way it hits or installs, its victim's line and way, the word as read
and the back-invalidate pending vector. It retires when its directory write reaches the macro, or
in S3 when it writes nothing and sends no BISnp.

A Req whose line matches an active entry's line or victim, or the line of a request waiting in the
conflict queue, goes to the conflict queue without an entry. In S3 a Req that hits a way held as a
victim, or that misses with no eligible way, gives up its entry and goes to the conflict queue as
well.

A MemWr whose line matches an active entry's line or victim is applied to that entry at once. It is
judged by the MemWr rule on the entry's copy of the word. When it is accepted, it is forwarded, its
host is removed from the entry's copy and it gets Cmp. Its host then answers the entry's BISnpInv,
because it sends BIRspI only after that Cmp.

Banks and write queues
~~~~~~~~~~~~~~~~~~~~~~

A bank's four macros are single-ported. A read takes the port first, and the bank's four-entry write
queue writes in cycles without a read of that bank. A lookup writes its word back only when the
word changes, so a host that reads a line it already shares costs no write.

In S3 a lookup takes the newest copy of each way of its set. That copy may come from the write
leaving S3 in that cycle, from the bank's write queue, or from a word written to that bank since the
lookup's own read was launched. A
retired entry's word is thus never lost to a lookup whose read was already under way.

At most one corrected word per lookup is written back, and only when the lookup writes nothing
else. It uses the write-queue place that the lookup reserved. A word that is not written back is
corrected again on its next read.

Conflict queue
~~~~~~~~~~~~~~

The conflict queue holds 16 requests in arrival order per line. A request enters it in S3.

- When an entry retires, the oldest request waiting for its line, and every request waiting for its
  victim's line, becomes ready to replay. So does every request waiting for a free way in a set in
  which the entry held a way.
- A request that reaches the queue after the entry it waits for has retired is ready to replay at
  once, so no wake-up is lost.
- A replay skips the conflict-queue compare. Its line stays reserved from the retirement until the
  replay allocates, so new requests for that line queue behind it.
- A replay keeps its place in the queue until S3. If it must wait again, for another entry or for a
  free way, it keeps that place ahead of later requests for its line.
- Ready replays enter S0 oldest first.
- RwD never enters the conflict queue.

Outputs and admission
~~~~~~~~~~~~~~~~~~~~~

The ``rsp`` and ``mem_req`` outputs each keep up to five grants, one in S3 and four in a FIFO. The
oldest drives the link, which is the FIFO's head, or S3 when the FIFO is empty. A grant that the
link does not take moves from S3 into the FIFO when the FIFO has room, and otherwise stays in S3.
The ``bisnp`` output has a four-entry FIFO that the back-invalidate unit fills.

A lookup needs at most one place on each output, one write-queue place in its bank and, for a new
Req, one conflict-queue place. Since nothing stalls after S0, S0 admits a lookup only when each of
these has room for every lookup that could still claim it. ``req_ready`` and ``rwd_ready`` are
registered, so the count made in cycle ``t`` for cycle ``t+1`` includes the lookups in S0 to S3,
the grants already queued, the lookup transferred in cycle ``t``, less a grant that leaves in cycle
``t``, plus one for the lookup that may enter in cycle ``t+1``. For ``rsp`` and ``mem_req`` that sum
must not exceed five. For a bank's write queue it must not exceed four for every bank, since the next
lookup's bank is not yet known. For the conflict queue it counts new Req lookups only and must not
exceed 16. A replay keeps its own place and needs no new one, and a resume needs none.

The five places follow from the loop. A lookup accepted at the end of cycle ``t`` is in S0 in
``t+1`` and in S3 in ``t+4``, and the earliest its grant can leave is the end of ``t+4``. Its place
is then free for the count made in ``t+4``, which admits a lookup at the end of ``t+5``. One lookup
per cycle thus keeps five places in use, four lookups in S0 to S3 and one being transferred. S3
and a four-entry FIFO give exactly five.

A lookup that needs a new tracker entry is admitted only while enough entries are free for it and
for every lookup in S0 that also needs one, and a Req only while more than the two RwD entries
remain.

The ``bisnp`` output is not part of the count. Only the back-invalidate unit fills it, and that
unit waits for room. Conflict-queue room is needed only by new Req lookups. RwD, replays and
resumes therefore always progress, and a full conflict queue or a host that stops taking BISnp
cannot block the MemWr or the resume that would drain it.

Back-invalidate unit
~~~~~~~~~~~~~~~~~~~~

An entry that needs a back-invalidate loads its pending vector (the sharers, the owner, the
victim's hosts, or all 16 hosts in a poisoned set). The unit sends one BISnpInv per cycle, for any
entry and host with a pending bit not yet sent, when the ``bisnp`` FIFO has room. The BISnp carries
the slice and entry number as its BI tag. Each BIRspI clears its host's bit. A BIRsp for a host
whose bit is clear is discarded. BIRsp is always accepted, so a back-invalidate depends only on the
hosts answering and never on M2S Req progress. When an entry's vector is empty, it resumes at S0,
reads its set again and is granted in S3.

Clear walker
~~~~~~~~~~~~

After every slice reset the clear walker writes the all-zero word to one set of all sixteen macros
per cycle. It bypasses the pipeline and finishes in 128 cycles. It runs while the traffic clamps are
closed and the slice accepts no lookup. ``clear_done`` then rises.


Top
---

Each head's M2S Req enters a port register, where the slice hash and the shared-region decode are
computed. The head's ``fakeregfile_128x64`` holds four queues of 32 entries, one for each slice and
its channel, so a request waiting for a busy slice never blocks one for another. Each queue has a
head register, which a request enters directly from the port register when the queue is empty. A
refill never reads the row that is being written in the same cycle, since the register file then
returns the old word. RwD headers use a four-entry register queue per head and slice.

For each slice, a registered 4:1 round-robin crossbar takes shared Req from the four heads' queue
heads, and another takes RwD. Pooled requests go through a round-robin per channel to a launch
register in the north band, cross the slice row on M7 to a register in the south strip, and enter a
2:1 round-robin with the slice's ``mem_req`` in front of the channel's port register.

Each slice's ``rsp`` output passes its clamp into four response queues in the north band above the
slice, one for each head. A per-head 5:1 round-robin arbiter takes from the four slices' queues for
that head and from the top's own completions (pooled, error and clamped-slice answers) into the
head's ``rsp`` port register. The top raises a slice's ``rsp_ready`` only when all four of that
slice's queues have room, so a response to a busy head holds only its own slice, and never the
responses that other slices send to idle heads. ``bisnp`` passes its clamp into a register above
the slice and a per-head 4:1 round-robin arbiter. BIRsp goes from each head to the slice that its
BI tag names, through a 4:1 round-robin arbiter per slice.

Every slice output enters top logic through a clamp in one of two groups. The status clamps cover
``clear_done``, ``idle`` and the ECC outputs. The traffic clamps cover all other outputs, the scan
outputs included. A closed clamp drives 0.

While a slice's traffic clamps are closed, the top answers for it. Every Req and RwD bound for it
is accepted and gets an error NDR, and every BIRsp bound for it is discarded. Pooled traffic behind
it in the same head queue keeps moving.


Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Structure
     - Depth
     - Set by
   * - tracker, per slice
     - 16, two kept for RwD
     - occupancy below, then cell count (12 to 24 accepted)
   * - conflict queue, per slice
     - 16
     - one request from every host for one line
   * - output FIFO, per output
     - 4
     - with S3, the five places of the admission loop
   * - write queue, per bank
     - 4
     - one place for each lookup in S0 to S3
   * - head queue, per head and slice
     - 32
     - 128 rows of the head buffer shared by four slices
   * - RwD queue, per head and slice
     - 4
     - one round of the 4:1 round-robin
   * - response queue, per slice and head
     - 4
     - two for one stream at full rate, two for collisions

A lookup holds its tracker entry from S1 until it retires. That is three cycles (S1 to S3) when it
writes nothing, and one or two more at random banks when it does. At one lookup per cycle, three to
five entries hold lookups in flight, and the rest of the 14 that Req may use hold requests waiting
for back-invalidates. The entry number has 5 bits in the BI tag, which covers 24 entries. The count
is a package constant. It is set after the first synthesis to bring ``dir_slice`` nearest 26,000
cells, and the synthesis run records the count it gives (to be measured).

Sixteen hosts each keep at most one request per line, so the conflict queue can hold every other
host's request for one line while the first is served.

A response queue receives at most one entry per cycle from its slice and gives one per cycle to
its head. Because ``rsp_ready`` is registered, a queue with one entry arriving and one leaving
needs two places to stay ready. The other two places absorb cycles in which several slices answer
the same head. The workload run shows whether four are enough (to be measured).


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

An uncontended hit puts its memory command at the memory port in cycle 8 and its completion at the
head port in cycle 9. The latency is counted to the later of the two, which is one cycle under the
limit.


Throughput
----------

A slice admits one lookup per cycle into S0 and reads one bank per cycle. The admission count keeps
that rate while the links take a grant every cycle. Each channel carries one command per cycle, a
64-byte line per nanosecond, which is what a DDR5-8000 channel moves. Lines that share the bank
bits, each changing its word, alternate reads and writes on one bank and run at one lookup every
two cycles at most. The strided run measures that rate.

The heads can offer two lookups per cycle each (Req and RwD), eight in all, against four that the
slices take. In the peak workload every lookup hits a line shared by all 16 hosts, so each one
sends exactly one NDR. The four slices then produce four NDRs per cycle, and the four head
``rsp`` ports carry exactly four. Whenever the heads are over-subscribed, the response ports are
therefore the bottleneck, because a cycle in which a head's port idles while a slice has an answer
for it can never be made up. With one response queue per slice, an answer for a busy head blocks
the answers behind it for idle heads, and random destinations saturate at about 655 lookups per
1,000 cycles. The response
queues per slice and head remove that blocking, so a slice waits only while the queue for the head
of its own next answer is full. The memory ports carry one command per lookup from their own slice,
so they see no such collisions in shared traffic.

The workload run chooses hosts and slices at random. It gives ``lookups_per_kcycle``, the least of
the four slices over the sustained window (to be measured).


Clocks
------

``clk_core`` has a period of 1.0 ns and clocks all logic but the AXI4-Lite register block.
``clk_cfg`` has a period of 2.0 ns and enters on the west edge beside the AXI4-Lite port that it
times. The chip's clock generator divides it from ``clk_core``, so its rising edges fall on
alternate rising edges of ``clk_core``. Which ones is unknown to the design. Paths between the two
clocks are synchronous and timed over one ``clk_core`` cycle, so they need no synchronizer, and the
constraints time both clocks together.

A signal from ``clk_cfg`` to ``clk_core`` is a level. An event from ``clk_core`` to ``clk_cfg`` is
held until ``clk_cfg`` has seen it, either as a sticky bit or stretched over two ``clk_core``
cycles. The slices use ``clk_core`` only. ``rst_n`` and ``pwr_dir_good`` are asynchronous and pass a
two-register synchronizer on ``clk_core``. No register has an asynchronous reset, because no ASAP7
scan flip-flop has one.

Setup uncertainty is 30 ps on ``clk_core`` and 60 ps on ``clk_cfg``. Hold uncertainty is 8 ps.
Setup and hold are signed off at SS (0.63 V, 100 C) and at FF, with 5% OCV.


Power domains and clamps
------------------------

Each slice runs on VDD_DIR with its own grid. The top runs on VDD, and both share VSS. The board
regulator switches VDD_DIR off when the device is configured for pooling only. The clamps are
ordinary AND2 cells behind the wrapper ``dir_clamp``, kept through synthesis and placed next to the
top's registers that they feed. The power controller in the top opens and closes them, drives the
slices' reset and the regulator enable, and follows the sequence in the interface specification.
With the slice outputs unknown and the clamps closed, every output of ``dir_top`` stays known.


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
``scan_mode`` forces, and the integration notes list the chains.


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
0.14 um\ :sup:`2` per cell, 26,000 cells take about 3,600 um\ :sup:`2`, which gives a core near
130 um square. Four such slices and their channels are about 550 um wide, and the longest response
path, from slice 3 to head 0, about 415 um. The floorplan run gives the real outline (to be
measured). The utilization of 56% is deliberately high, to keep the die small.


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
workload of each level is that case. The estimate counts 3 mW for each directory macro and each
head buffer. The logic counts about 0.4 uW per cell, which is about 0.8 fF switched per cell and
cycle at 0.7 V and 1.0 GHz.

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
     - 42 mW
     - 234 mW
     - 417 mA
   * - VDD (top)
     - 4 x 3 mW = 12 mW
     - 6 mW
     - 18 mW
     - 33 mA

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


Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 32 20 30 18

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
     - to be measured
   * - slice utilization
     - 56%
     - slice floorplan run
     - to be measured
   * - static IR drop at peak
     - 1.6% top, 0.8% slice
     - IR analysis of each level
     - to be measured
   * - slice cells
     - nearest 26,000
     - first synthesis of ``dir_slice``
     - to be measured
   * - top cells
     - about 16,000
     - first synthesis of ``dir_top``
     - to be measured

Synthesis maps to LVT, RVT and SLVT cells and holds SLVT to the share above at each level. The
throughput is the least of the four slices over the sustained window. The hit latency is the
largest over uncontended hits, from the handshake at the head port to the later of the memory
command and the completion.


Protocol models
---------------

Two small models check the protocol before the slice's protocol logic is written. The message model
runs two hosts, one or two lines and a one-way set, so that evictions happen, with every request,
BISnp and BIRsp on separate channels. A message that a state does not expect is an error. The
pipeline model runs one bank cycle by cycle, with the tracker, the conflict queue, the write queue
and S0 to S3, and only the stalls and bypasses stated above. Both check single ownership, that no
read follows a lost write-back, order and deadlock. Their results and what each leaves out are
recorded with the models (to be measured), and each counterexample is a directed test in the
testbench.


Risks
-----

The tracker match compares a 43-bit line with every entry's line and victim and allocates in the
same cycle. It is the first unit written and timed. The four macros of a bank deliver 256 bits to
four decoders, so each decoder stands beside its macro's pins, and S3 holds the newest-word
selection, compare, way select and next state in one cycle. The clamp and the merge sit inside the
hit latency, so they are single gates next to the port registers. The crossbars and response
arbiters carry 64-bit buses across up to three slice widths in one cycle, and the pooled path
crosses the slice row on M7 in one cycle without buffers.
