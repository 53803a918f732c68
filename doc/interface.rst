Interface
=========

You connect ``dir_top`` to four host heads, four DRAM channel controllers, an AXI4-Lite master,
the VDD_DIR regulator, the clocks, the reset and the tester. This document gives what you see at
those ports and at the ports of ``dir_slice``. The state each request moves a line to, and the
memory command and completion that follow, are in the protocol table of the specification.


Links
-----

Every link is valid/ready, with its payload on ``_data``. A transfer happens on a rising edge of the
link's clock in a cycle in which valid and ready are both high.

- A sender that raises valid keeps valid and data unchanged until the transfer. The block does the
  same on every output, except that a reset drops valid.
- Ready may rise and fall in any cycle. Only the slice's ``rwd_ready`` waits for valid.
- Reserved bits are ignored on input and driven 0 on output.
- Fields are listed from the least significant bit.

The head and memory links, the slice links and every port of ``dir_slice`` are on ``clk_core``. The
AXI4-Lite port, ``irq`` and ``pwr_dir_en`` are on ``clk_cfg``.


Ports of dir_top
----------------

``<n>`` is a head (0 to 3) and ``<c>`` a channel (0 to 3).

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 8 42

   * - Port
     - Edge
     - Dir
     - Width
     - Carries
   * - ``head<n>_req_valid``, ``_ready``, ``_data``
     - north
     - in
     - 64
     - M2S Req: MemRdS, MemRdA, MemRdI, MemInv, MemClnEvct
   * - ``head<n>_rwd_valid``, ``_ready``, ``_data``
     - north
     - in
     - 64
     - M2S RwD header: MemWr, BIConflict
   * - ``head<n>_rsp_valid``, ``_ready``, ``_data``
     - north
     - out
     - 64
     - S2M NDR: Cmp, Cmp-S, Cmp-E, BIConflictAck, error
   * - ``head<n>_bisnp_valid``, ``_ready``, ``_data``
     - north
     - out
     - 64
     - S2M BISnp: BISnpInv
   * - ``head<n>_birsp_valid``, ``_ready``, ``_data``
     - north
     - in
     - 32
     - M2S BIRsp: BIRspI
   * - ``mem<c>_req_valid``, ``_ready``, ``_data``
     - south
     - out
     - 64
     - MemRd and MemWr commands, channels in slice order from the west
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - west
     - both
     - see below
     - AXI4-Lite registers
   * - ``irq``
     - west
     - out
     - 1
     - interrupt, active high
   * - ``pwr_dir_en``
     - west
     - out
     - 1
     - VDD_DIR regulator enable, active high
   * - ``pwr_dir_good``
     - west
     - in
     - 1
     - VDD_DIR power-good, asynchronous
   * - ``clk_core``, ``clk_cfg``
     - west
     - in
     - 1
     - clocks
   * - ``rst_n``
     - west
     - in
     - 1
     - reset, asynchronous, active low
   * - ``scan_en``, ``scan_mode``
     - west
     - in
     - 1
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - west
     - in, out
     - 20
     - chains 0 to 3 in the top, ``4+4k`` to ``7+4k`` in slice ``k``

The AXI4-Lite port has no protection signals. Its address is 12 bits and its data 32 bits.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - Dir
     - Width
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 12
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 12
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2


Head flits
----------

.. list-table:: ``head<n>_req_data`` and ``head<n>_rwd_data`` (64 bits)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - opcode
     - see Opcodes
   * - [5:4]
     - host
     - host behind the head
   * - [17:6]
     - tag
     - the host's request tag, returned in the NDR and carried to memory
   * - [62:18]
     - line
     - 45-bit line address
   * - [63]
     - reserved
     -

.. list-table:: ``head<n>_rsp_data`` (64 bits)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - opcode
     - see Opcodes
   * - [5:4]
     - host
     - host behind the head
   * - [17:6]
     - tag
     - tag of the request that this NDR answers
   * - [19:18]
     - slice
     - slice, and so channel, that answered. For an answer from the top, the slice hash of the line.
   * - [63:20]
     - zero
     -

.. list-table:: ``head<n>_bisnp_data`` (64 bits)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - opcode
     - 1, BISnpInv
   * - [5:4]
     - host
     - host behind the head
   * - [17:6]
     - BI tag
     - ``{life[4:0], slice[1:0], entry[4:0]}``
   * - [62:18]
     - line
     - 45-bit line address
   * - [63]
     - zero
     -

.. list-table:: ``head<n>_birsp_data`` (32 bits)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - opcode
     - 1, BIRspI
   * - [5:4]
     - host
     - host behind the head
   * - [17:6]
     - BI tag
     - as received in the BISnp
   * - [31:18]
     - reserved
     -

The life in the BI tag counts the releases of the slice reset since ``rst_n``, modulo 32, so it
tells a BISnp of the slices' present life from one sent before their last reset (section Slice
reset).

``head<n>_birsp_ready`` depends on BIRsp traffic alone and never on requests, so a back-invalidate
completes once its hosts answer. A BIRsp is discarded when its opcode is not BIRspI, when its life
is not the slices' present life, when the traffic clamps of the slice it names are closed, or when
the entry it names is not waiting for that host. An entry waits for a host from the moment its
BISnpInv to that host is sent until the first BIRspI from it that carries the present life.

.. list-table:: ``mem<c>_req_data`` (64 bits)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [0]
     - write
     - 1 MemWr, 0 MemRd
   * - [2:1]
     - grant
     - 0 untracked (pooled), 1 I, 2 S, 3 E
   * - [6:3]
     - host
     - 4-bit host number ``{head, host behind head}``
   * - [18:7]
     - tag
     - the request's tag
   * - [63:19]
     - line
     - 45-bit line address

Line data moves on the device's data path beside this block. The DRAM controller pairs write data
with its command by host, tag and line, and returns read data to that host and tag. A host may
reuse a tag once its request is complete. A shared MemWr's command can leave after its Cmp, so a
pooled MemWr that reuses the tag on the same channel can reach memory first, and only the line then
tells the two writes apart. Commands for one line reach the channel in order, because a line is
never both shared and pooled while a host holds it.

A MemWr that gets an error NDR sends no memory command, so the DRAM controller never pairs its
write data. The device's data path must therefore drop that data by the NDR. When the error NDR of
a MemWr passes ``head<n>_rsp``, the data path discards the write data of that host and tag, before
it pairs any later command of the same host and tag. The same holds for any other RwD that carried
data and got an error NDR.


Opcodes
-------

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Link
     - Value
     - Name
   * - ``req``
     - 1, 2, 3, 4, 5
     - MemRdS, MemRdA, MemRdI, MemInv, MemClnEvct
   * - ``rwd``
     - 1, 2
     - MemWr, BIConflict
   * - ``rsp``
     - 1, 2, 3, 4, 5
     - Cmp, Cmp-S, Cmp-E, BIConflictAck, error
   * - ``bisnp``
     - 1
     - BISnpInv
   * - ``birsp``
     - 1
     - BIRspI

A Req or RwD with any other opcode is accepted and gets an error NDR.


Answers to requests
-------------------

Each Req and each RwD gets at most one NDR and causes at most one memory command. A shared MemRdI
and a pooled read get no NDR unless they get the error NDR, because their data completes them.
Every other request gets exactly one NDR.

A request gets the error NDR in these cases and in no others:

- its opcode is not listed above,
- it is shared and bound for a slice whose traffic clamps are closed,
- its lookup found a double-bit error in its set,
- it is a MemWr to a line that the directory records for another host,
- it is a MemRdS, MemRdA, MemRdI or MemInv that misses in a set whose four ways are all poisoned.

A request that gets the error NDR changes no directory state, apart from the poisoning that its own
lookup causes, and sends no memory command. A miss in a set whose four ways are poisoned sends no
BISnp either.

The directory is correct only for hosts that keep these rules.

- A host owns a line, in E or as the only sharer in S, before it sends MemWr for it. The directory
  checks this only while it holds the line's word, and forwards a MemWr to a poisoned line. A MemWr
  from the only sharer of a line in S gets an error NDR when another host's read of that line is
  ordered ahead of it. A host that must not have its write refused takes the line in E first.
- A host keeps at most one Req or MemWr for a line outstanding.
- A host answers every BISnpInv with BIRspI. While its MemWr for that line is outstanding, it holds
  the BIRspI back until the MemWr's Cmp.
- A host that receives a BISnpInv while its own Req for that line is outstanding sends BIConflict
  and waits for BIConflictAck before it answers. It sends BIConflict for no other reason.
- On BIConflictAck, a host whose Req is still without its completion invalidates any copy it holds
  and answers at once. A host whose Req has completed invalidates the line it was granted, writing
  it back with MemWr first if it is dirty, and then answers.
- A host takes BISnp without waiting for any of its own requests to complete. Each slice sends its
  BISnps through one queue for all four heads, so a BISnp held at one head holds that slice's
  BISnps to every head.


Ports of dir_slice
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 12 8 46

   * - Port
     - Dir
     - Width
     - Notes
   * - ``clk_core``
     - in
     - 1
     -
   * - ``rst_n``
     - in
     - 1
     - synchronous, active low, from the top's power controller
   * - ``slice_id``
     - in
     - 2
     - tied to ``k`` in the top
   * - ``req_valid``, ``req_ready``, ``req_data``
     - in, out, in
     - 63
     - Req flit
   * - ``rwd_valid``, ``rwd_ready``, ``rwd_data``
     - in, out, in
     - 63
     - RwD flit, same layout
   * - ``rsp_valid``, ``rsp_ready``, ``rsp_data``
     - out, in, out
     - 20
     - response flit
   * - ``bisnp_valid``, ``bisnp_ready``, ``bisnp_data``
     - out, in, out
     - 54
     - BISnp flit
   * - ``birsp_valid``, ``birsp_ready``, ``birsp_data``
     - in, out, in
     - 9
     - BIRsp flit. Ready is low only in reset.
   * - ``mem_req_valid``, ``mem_req_ready``, ``mem_req_data``
     - out, in, out
     - 64
     - memory command, the layout of ``mem<c>_req_data``
   * - ``clear_done``
     - out
     - 1
     - high once the clear after reset has finished. Low in reset and during the clear.
   * - ``idle``
     - out
     - 1
     - high when no lookup is in flight or held, no tracker entry is active, and the conflict
       queue, write queues and outputs are empty. High in reset and during the clear.
   * - ``ecc_corrected``
     - out
     - 1
     - one-cycle pulse for a lookup that corrected one or more single-bit errors
   * - ``ecc_uncorrected``
     - out
     - 1
     - one-cycle pulse for a lookup that found a double-bit error
   * - ``ecc_location``
     - out
     - 11
     - ``{bank[1:0], set[6:0], way[1:0]}`` of the error, valid with either pulse and held until
       the next. When both pulse together, it gives the uncorrected error's location.
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the slice's four chains

.. list-table:: Slice flits
   :header-rows: 1
   :widths: 22 78

   * - Flit
     - Fields
   * - ``req_data``, ``rwd_data``
     - [3:0] opcode, [7:4] host, [19:8] tag, [62:20] line ``a[44:2]``
   * - ``rsp_data``
     - [3:0] opcode, [7:4] host, [19:8] tag
   * - ``bisnp_data``
     - [3:0] host, [8:4] entry, [53:9] full 45-bit line
   * - ``birsp_data``
     - [3:0] host, [8:4] entry

A lookup that is transferred at a slice input at edge ``t`` and admitted at once enters S0 at
``t``. Its grant can drive ``rsp_valid`` and ``mem_req_valid`` from edge ``t+3`` and leave at edge
``t+4``. A transfer that is not admitted at once waits in the port's holding register, and the
port's ready falls until it has entered S0. ``rwd_ready`` is high only in a cycle after one in which
``rwd_valid`` was high, and ``req_ready`` is low in that cycle. The exception is the cycle after an
RwD transfer during which ``req_valid`` was high, which goes to the Req port. The two readies are
never high together. ``req_ready`` is also low while no general tracker entry or no conflict-queue
place is free, and ``rwd_ready`` while no tracker entry is free, for a BIConflict too.

An RwD that is not admitted at once enters S0 at the first later edge at which it can be admitted,
ahead of every waiting resume and replay. With ``rsp_ready`` and ``mem_req_ready`` held high, and
with room for it in its bank's write queue and in the tracker at edge ``t+1``, an RwD transferred
at edge ``t`` therefore has its NDR (BIConflictAck, or the Cmp of a MemWr) leave at edge ``t+5`` at
the latest, however many resumes and replays wait.

The top converts between the two sets of flits.

- A head Req or RwD becomes a slice flit with host ``{n, host}`` and line ``a[44:2]``.
- A slice response goes to head ``host[3:2]``, with the slice field set to the slice's number.
- A slice BISnp goes to head ``host[3:2]``, with BI tag ``{life, slice, entry}``.
- A head BIRsp goes to slice ``bi_tag[6:5]``, with host ``{n, host}`` and entry ``bi_tag[4:0]``.

The top holds ``req_valid``, ``rwd_valid`` and ``birsp_valid`` of a slice low while that slice's
traffic clamps are closed, so the slice sees no transfer then.


Order and contention
--------------------

Wherever two requests can meet on one line or one resource, the table gives the outcome, or says
that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - Resource
     - What meets
     - Outcome
   * - head ``req`` port
     - requests when one of the head's four queues has fewer than two free places
     - ``head<n>_req_ready`` is low, so every later request of that head waits, whatever its slice.
   * - head queue
     - requests of one head for one slice
     - They leave in arrival order.
   * - head queues
     - requests of one head for different slices
     - The order is free.
   * - Req or RwD crossbar
     - queue heads of several heads for one slice in one cycle
     - Round-robin over the heads whose response queue from that slice holds fewer than two answers,
       or over all of them when none does. The order between heads is free.
   * - Req and RwD of one head
     - a Req and a MemWr for one slice
     - The order is free. The slice's Req and RwD ports take turns, and RwD goes ahead of Req at S0.
   * - slice input
     - a resume, a replay, an RwD and a Req in one cycle
     - One enters S0. An RwD that has waited a cycle in its holding register goes first. Otherwise a
       resume or a replay goes, the two taking turns when both wait, then an RwD, then a Req. A Req
       or RwD that does not enter waits in its holding register.
   * - slice input
     - several entries ready to resume, or several replays ready
     - The pick rotates from the entry or queue slot picked last. The order is free at the ports.
   * - line
     - Req operations on one line at one slice
     - They are served in the order in which the slice accepted them.
   * - tracker entry
     - a Req for a line that an active entry holds as its line or victim, or that a waiting request
       names
     - The Req waits in the conflict queue, in arrival order per line.
   * - tracker entry
     - a MemWr for a line that an active entry holds as its line or victim
     - It is judged by the MemWr rule on the newest copy of the word, including the result of a
       lookup that entered S0 before it, and, if accepted, forwarded with Cmp at once. A sole
       sharer's MemWr behind another host's read of the line gets the error NDR.
   * - tracker entry
     - a Req with an unknown opcode for an active line
     - It passes without waiting and gets the error NDR.
   * - tracker entry
     - a BIConflict for an active line
     - It passes, and its BIConflictAck follows every NDR that the slice sent before.
   * - tracker
     - a Req when only the two MemWr entries are free
     - ``req_ready`` is low until an entry retires. MemWr still enters.
   * - tracker
     - an RwD when no entry is free
     - ``rwd_ready`` is low until an entry retires, also for a BIConflict.
   * - directory way
     - a Req that hits a way held as another entry's victim
     - It keeps its entry and reads the set again when a way of the set becomes free, so it
       completes after the victim's entry has installed its line.
   * - directory way
     - a victim whose line matches a lookup in S1 or S2
     - That way is not chosen.
   * - set
     - a miss with no eligible way
     - It keeps its entry and reads the set again when an entry's final write or a write of an
       invalid word reaches the set, or another entry gives up a way or victim of the set.
       When another entry installs its line in the way that it held as a victim, with no other
       lookup in flight and every output ready, the waiter is woken by that result itself, so a
       BISnpInv for the victim that it then takes leaves exactly 9 cycles after that entry's NDR.
   * - set
     - several requests waiting for a way of one set
     - A waiter's own compare wakes no other waiter. Each freed way wakes every waiter of the set.
   * - conflict queue
     - a retirement and a new request for the retired line
     - The oldest waiting request replays first. The new one queues behind it.
   * - conflict queue
     - a request matched in the cycle in which the entry it names retires
     - It does not wait for that entry.
   * - conflict queue
     - a new Req when the queue cannot take it
     - ``req_ready`` is low. RwD, replays and resumes go on.
   * - bank port
     - a read and a queued write in one cycle
     - The read goes first, and the write waits for a cycle without a read.
   * - bank
     - a lookup whose set has a newer word in S3, in the write queue, or written since its read
       began
     - The lookup uses the newest word.
   * - write queue
     - lookups when a bank's queue could not take one more
     - A Req or RwD waits in its holding register, and its port's ready falls until it enters.
   * - slice output
     - grants of one slice on one output
     - They leave in the order in which they left S3.
   * - slice outputs
     - the NDR and the memory command of one lookup
     - They leave independently. The order between them is free.
   * - ``bisnp`` FIFO
     - a full FIFO
     - The back-invalidate unit waits. Lookups are not held.
   * - BISnp of one entry
     - BISnpInv to several hosts
     - One per cycle, in an order that is free.
   * - slice ``birsp``
     - BIRsp from several heads for one slice
     - Round-robin over the heads. The order is free.
   * - response queue
     - answers of one slice to one head
     - They leave in the order the slice sent them.
   * - slice ``rsp``
     - an answer when one of the slice's four response queues in the top is full
     - ``rsp_ready`` is low, so the slice holds its answers for every head.
   * - head ``rsp`` arbiter
     - the four slices' queues for the head and the four channels' pooled answers
     - Round-robin. In every other cycle the slice queues that hold at least four answers go first.
       The order between sources is free.
   * - head ``bisnp`` arbiter
     - BISnps of several slices for one head
     - Round-robin. The order between slices is free, and one slice's BISnps to one head keep their
       order.
   * - a host
     - a BISnpInv and the NDR of the host's own request for that line
     - The order is free. BIConflict settles it.
   * - memory channel merge
     - a slice command and a pooled command in one cycle
     - 2:1 round-robin. The order between them is free.
   * - pooled path
     - pooled Req and RwD of several heads for one channel
     - Round-robin over the heads' Req and RwD queue heads. From the launch register on, they keep
       their order.
   * - memory channel
     - a pooled and a shared command for one line
     - Not ordered. Change the shared region only while no host holds a line of it.
   * - clamp opening
     - a shared request in the crossbar register when the traffic clamps open or close
     - The clamp state in the cycle in which it leaves the crossbar register decides, once, whether
       the slice takes it or the top gives it the error NDR. It gets exactly one answer.
   * - register write
     - AW and W of one write
     - Either may come first, or both together.
   * - register
     - a read and a write of one register
     - A read whose AR transfer is no later than the write's last AW or W transfer returns the old
       value. A read whose AR transfer follows the write's B transfer returns the new value. In
       between, the order is free.
   * - ``IRQ_STATUS``
     - an event and a write that clears its bit, in the ``clk_cfg`` cycle that begins as BVALID
       rises
     - The event wins and the bit stays set.
   * - ``ECC_LOG<k>``
     - an uncorrected error and the write that clears ``IRQ_STATUS[k]``, in the ``clk_cfg`` cycle
       that begins as BVALID rises
     - The new error is logged, and ``IRQ_STATUS[k]`` stays set.
   * - ``ECC_COUNT<k>``
     - a correction and a write, in the ``clk_cfg`` cycle that begins as BVALID rises
     - Corrections in that cycle are counted after the clear.
   * - ``PWR_CTRL``
     - one write that sets ``iso`` and clears ``rail_on`` while ``iso`` is 0
     - ``iso`` is set and ``rail_on`` stays 1. Clear ``rail_on`` with a second write.


Registers
---------

The registers are 32 bits wide at byte addresses on ``clk_cfg``. Address bits [1:0] are ignored.
Reserved bits read 0 and ignore writes. A write to a read-only register is ignored and answered
OKAY. An unmapped address answers SLVERR, and a read there returns 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 62

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - constant 0x4344_0001
   * - 0x004
     - CTRL
     - RW
     - [0] ``shared_en``, reset 0
   * - 0x008
     - SHARED_BASE
     - RW
     - line address bits [44:13] of the first shared granule, reset 0
   * - 0x00C
     - SHARED_LIMIT
     - RW
     - line address bits [44:13] of the last shared granule, inclusive, reset 0
   * - 0x010
     - PWR_CTRL
     - RW
     - [0] ``rail_on``, reset 0. [1] ``iso``, reset 1. Clearing ``rail_on`` is ignored while ``iso``
       reads 0 before the write, and the write's other bits still apply. A power failure sets
       ``iso``.
   * - 0x014
     - PWR_STATUS
     - RO
     - [0] power-good, synchronized. [1] slice reset asserted. [2] status clamps open. [3] traffic
       clamps open. [7:4] ``clear_done`` of slices 3 to 0. [11:8] ``idle`` of slices 3 to 0. [12]
       power failure latched, the same bit as ``IRQ_STATUS[4]``.
   * - 0x018
     - IRQ_STATUS
     - W1C
     - [3:0] uncorrected error in slice ``k``. [4] power-good lost while the traffic clamps were
       open.
   * - 0x01C
     - IRQ_ENABLE
     - RW
     - [4:0] enables of ``IRQ_STATUS`` bits, reset 0
   * - 0x020 + 4k
     - ECC_LOG<k>
     - RO
     - [31] valid. [10:0] ``ecc_location`` of the first uncorrected error in slice ``k`` since
       ``IRQ_STATUS[k]`` was last cleared.
   * - 0x030 + 4k
     - ECC_COUNT<k>
     - RW
     - [15:0] count of lookups in slice ``k`` that corrected a single-bit error, saturating at
       0xFFFF. Any write clears it, whatever its ``wstrb``.

A shared granule is 2\ :sup:`13` lines (512 KiB). A request is shared when ``shared_en`` is 1 and
``SHARED_BASE <= a[44:13] <= SHARED_LIMIT``, and pooled otherwise. The decode is made in the head
port register, so a write to these registers applies to requests that enter a port register after
the write's B transfer. ``PWR_STATUS[3:1]`` show the power controller's own enables, before the
override that ``scan_mode`` makes.

``wstrb`` applies per byte. The port takes one write and one read at a time, and a write's AW and
W may arrive in either order or together. BRESP and RRESP are 0 (OKAY) or 2 (SLVERR).

``ECC_LOG<k>`` captures the location of an uncorrected error in slice ``k`` and sets its valid bit
when ``IRQ_STATUS[k]`` is 0 or is being cleared in the same ``clk_core`` cycle. Clearing
``IRQ_STATUS[k]`` clears the whole of ``ECC_LOG<k>``, its valid bit and its location.

``irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``, from a ``clk_cfg`` register, so it follows a
change of either register at the next ``clk_cfg`` edge.


Resets
------

The block has two resets. ``rst_n`` resets the whole block. The slice reset is driven by the top's
power controller and resets the four slices. No port accepts a transfer while the logic behind it
is in reset. Every ready output is low in reset, and a ready input of the block has no effect then.

rst_n
~~~~~

``rst_n`` is asynchronous and active low. It passes a two-register synchronizer on ``clk_core``,
whose output is the reset of every register on ``clk_core`` and ``clk_cfg``, readies included. It
is applied synchronously, with no further register.

Hold ``rst_n`` low for at least 4 ``clk_core`` cycles (4 ns). The synchronizer's first register may
miss the ``clk_core`` edge nearest each end of the pulse, where ``rst_n`` can change inside its
setup and hold window. Four cycles span at least four rising edges, so at least two consecutive
edges see ``rst_n`` low and the synchronized reset lasts at least two ``clk_core`` cycles. Two
consecutive ``clk_core`` cycles always include one rising edge of ``clk_cfg``, so every register on
both clocks is reset. Every register resets in one edge of its own clock, so nothing needs longer.
Synthesis infers the clock gates from register enables, and the reset is part of the enable of
every register that has one, so the clock reaches those registers during reset.

``rst_n`` alone does the following.

- Every queue, FIFO, arbiter and pipeline stage of the top is emptied, and every register that has
  a reset value takes it. The head buffers' contents are left as they are and no longer count.
- A transfer between ``clk_core`` and ``clk_cfg`` that is under way is dropped on both sides.
- ``PWR_CTRL`` returns to ``rail_on`` 0 and ``iso`` 1. The power controller asserts the slice reset,
  closes every clamp and lowers ``pwr_dir_en``, so the regulator turns VDD_DIR off.
- ``CTRL.shared_en`` returns to 0, so every request after the reset is pooled until software powers
  the slices up again.
- A request or register access that was accepted before the reset and not answered gets no answer.

The edges below are counted from the change of ``rst_n``. Edge 1 is the first ``clk_core`` edge
that samples ``rst_n`` at its new level, and every edge comes one later when the synchronizer's
first register misses that edge.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - ``clk_core`` edge after ``rst_n`` falls
     - What happens
   * - 3
     - Every register on ``clk_core`` is reset, readies and valids included, and its outputs are
       known. Every ready on ``clk_core`` is low after this edge. A transfer at this edge or earlier
       is lost with the rest of the state. The slice reset is asserted and every clamp closes at
       this edge.
   * - 3 or 4
     - The first ``clk_cfg`` edge at or after edge 3 resets every register on ``clk_cfg``. The
       AXI4-Lite readies are low after it, and an access accepted at this edge or earlier is lost.
       ``PWR_CTRL`` returns to its reset value, so ``pwr_dir_en`` falls.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - ``clk_core`` edge after ``rst_n`` rises
     - What happens
   * - 3
     - The logic on ``clk_core`` leaves reset. Its readies may be high after this edge, so the first
       transfer can happen at edge 4.
   * - 3 or 4
     - The logic on ``clk_cfg`` leaves reset at the first ``clk_cfg`` edge at or after edge 3. The
       AXI4-Lite readies may be high after it, so the first access can be accepted at the next
       ``clk_cfg`` edge.

With nothing queued, ``head<n>_req_ready``, ``head<n>_rwd_ready`` and ``head<n>_birsp_ready`` are
high after edge 3, and ``axi_awready``, ``axi_wready`` and ``axi_arready`` after the first
``clk_cfg`` edge at or after edge 3. An access offered in the first cycle after the reset of its
clock's logic ends is therefore accepted.

Slice reset
~~~~~~~~~~~

The slice reset is one synchronous, active-low signal on ``clk_core`` to all four slices. A slice in
reset discards every lookup in flight and empties its holding registers, tracker, conflict queue,
write queues, outputs and back-invalidate unit. Its directory contents are left as they are. Every
valid and ready output of the slice is low, ``clear_done`` is low and ``idle`` is high.

The slice registers its ``rst_n`` once before it fans out. Its valid and ready outputs,
``clear_done`` and ``idle`` also take the port directly, so they change one edge before the rest
of the slice. Every slice register resets in one edge, so the slice's own minimum reset is one
cycle. In the table, edge F is the first ``clk_core`` edge that samples the slice's ``rst_n`` low,
and edge R the first that samples it high again.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - What happens at the slice's ports
   * - F
     - Every valid and ready output is low after this edge, ``clear_done`` is low and ``idle`` is
       high. A transfer at this edge or earlier is lost with the rest of the state.
   * - F+1
     - Every other register of the slice is reset.
   * - R
     - ``birsp_ready`` is high after this edge.
   * - R+1
     - The logic runs, and the clear walker writes set 0 of every macro.
   * - R+128
     - The walker writes set 127. ``clear_done`` is high after this edge, 129 cycles after the
       release.
   * - R+129
     - ``req_ready`` and ``rwd_ready`` may be high after this edge, so the first lookup can be
       transferred at edge R+130.

The power controller holds the slice reset much longer. It asserts the reset before VDD_DIR comes
up, and releases it 16 ``clk_core`` edges after the edge at which it leaves off for hold. One of
those edges resets every register once the rail is up, and the rest cover the rail's settling after
the regulator reports power-good. The traffic clamps open only after ``clear_done``, so the first
shared request that reaches a slice arrives after its clear.

A request that a slice had accepted when its reset was asserted gets no answer. In the power-down
sequence none is left, because software waits for every ``idle`` bit. After a power failure, the
hosts' own time-outs cover such requests, and the interrupt tells software.

The top counts the releases of the slice reset and puts the count, as the life, in every BI tag
that it sends. While the slices are in reset, the top drops the BISnp that wait in the queues above
them. A head's ``bisnp`` port queue keeps its two places, because ``head<n>_bisnp_valid`` never
falls before its transfer, so up to two BISnpInv per head from before the reset can reach hosts
after it. The top discards every BIRspI whose life is not the present one. Neither these BISnpInv
nor late answers to any BISnpInv sent before the reset can therefore complete a back-invalidate of
the slices' new life. A host may answer a BISnpInv from before a power failure after the recovery,
and handles it like any other BISnpInv. Because the life has five bits, the answer must come before
31 more releases of the slice reset.


Power sequence
--------------

The power controller runs on ``clk_core`` and follows ``PWR_CTRL`` and the synchronized power-good.
``pwr_dir_en`` follows ``rail_on`` from its register on ``clk_cfg``. The slice reset and the clamp
enables are registers that take the values of the next state, so they change at the edge at which
the state changes.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 14 46

   * - State
     - Slice reset
     - Status clamps
     - Traffic clamps
     - Leaves when
   * - off
     - asserted
     - closed
     - closed
     - ``rail_on`` is 1 and power-good is high, to hold
   * - hold
     - asserted
     - closed
     - closed
     - 16 cycles have passed, to clear. Power-good low or ``rail_on`` 0 return it to off.
   * - clear
     - released
     - open
     - closed
     - ``iso`` is 0 while every ``clear_done`` is high, to on. Power-good low or ``rail_on`` 0
       return it to off.
   * - on
     - released
     - open
     - open
     - ``iso`` is set, or power-good falls, to off

``rst_n`` puts the controller in off. Off leads to hold whenever ``rail_on`` is 1 and power-good is
high, whatever came before, so a set ``iso`` does not keep the slices in reset while the rail is on.
After ``iso`` is set in on, the controller passes off and hold into clear. About 18 cycles after
``iso`` was set, the slice reset is released, the status clamps open again and the slices clear
their directories once more. They stay in clear until software clears ``rail_on`` or ``iso``.
Setting ``iso`` and clearing it again with the rail on therefore resets and clears the slices.

If power-good falls in on, the controller goes to off, which closes every clamp and asserts the
slice reset at one edge. It also makes a power-failure pulse exactly two ``clk_core`` cycles long,
so exactly one ``clk_cfg`` edge sees it. The pulse is high in the two ``clk_core`` cycles after the
edge at which the controller enters off. That edge sets ``PWR_CTRL.iso``, over any register write
in the same cycle, and the pulse sets ``IRQ_STATUS[4]``. ``rail_on`` keeps its value, so
``pwr_dir_en`` stays high. When power-good returns, the controller passes hold and clear again, and
the traffic clamps stay closed because ``iso`` is set. A loss of power-good in hold or clear
returns the controller to off without an interrupt and leaves ``iso`` as it is. A low pulse of
power-good shorter than two ``clk_core`` cycles may be missed by the synchronizer.

To power the slices down, follow these steps.

1. Clear ``CTRL.shared_en`` once every host has released the shared region.
2. Wait until ``PWR_STATUS[11:8]`` reads all ones, so every slice is idle.
3. Set ``PWR_CTRL.iso``. Every clamp closes and the slice reset is asserted. With the rail still on,
   the status clamps open again and the slices clear once more, as described above.
4. Clear ``PWR_CTRL.rail_on``. ``pwr_dir_en`` falls, and at the second ``clk_core`` edge the
   controller returns to off, which closes the status clamps and asserts the slice reset.

To power them up, follow these steps.

1. Set ``PWR_CTRL.rail_on``. ``pwr_dir_en`` rises.
2. Wait for ``PWR_STATUS[7:4]`` to read all ones. After power-good the controller holds the slice
   reset, then opens the status clamps and releases the reset, and each slice clears its directory
   and raises ``clear_done``.
3. Clear ``PWR_CTRL.iso``. The traffic clamps open once power-good and every ``clear_done`` are
   high, which ``PWR_STATUS[3]`` shows.
4. Set ``CTRL.shared_en``.

To recover from a power failure, clear ``CTRL.shared_en`` and ``IRQ_STATUS[4]``, wait for
power-good, and follow the power-up sequence from step 2, since ``rail_on`` is still 1. The slices'
directories are cleared, so no host's copy of a shared line is tracked any more. Have every host
release the shared region before you clear ``iso``. A host releases the shared region by dropping
its clean copies and writing its dirty lines back with MemWr once ``shared_en`` is 0, when the
writes are pooled. It sends again any write-back that got the error NDR.

While the traffic clamps are closed, every shared Req and RwD bound for the slices is accepted and
gets an error NDR from the top, and every BIRsp is discarded, so pooled traffic keeps moving.


Scan
----

While ``scan_mode`` is high, every clamp is open and ``pwr_dir_en`` is high, whatever the registers
hold, so shifting a pattern through the power registers never turns VDD_DIR off. ``scan_en`` shifts
every chain. The integration notes list the chains.
