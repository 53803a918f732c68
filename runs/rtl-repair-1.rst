Pooled launch order and BI tag life, release 1.3
================================================

Two faults of the top's RTL were found with the frozen testbench passing. Both are mended in the
top alone; the slice's RTL and layout are unchanged. This record covers the repair, the tests
that show it, the new layout run of both levels and the sign-off runs that decided the release.

Starved pooled MemWr
--------------------

A head's pooled Req (candidate 2n of the channel's launch arbiter) and RwD (2n+1) both need that
head's single answer place, so both stopped requesting while it was taken and rose together when
it freed. Other heads' grants had by then moved the round-robin pointer past 2n+1, so the lower
request, the Req, won every time. A head that streamed pooled MemClnEvct or MemInv starved its own
MemWr and BIConflict for as long as the stream lasted, its RwD queue filled and its shared
write-backs could not enter either. Reads and MemWr rise together with a returning credit in the
same way. The launch arbiter now grants the least recently granted request (28 order bits a
channel). A waiting request then has at most seven other grants ahead of it.

The other arbiters of the top were read for the same pattern. The slice links' crossbars, the
response, BISnp and BIRsp arbiters and the channel merge gate all their requesters by one shared
condition, so their requests rise together and the pointer moves only by their own grants. The
head ingress's read arbiter serves empty heads first, and a queue with an empty head keeps
requesting until it is served. None needed a change.

BISnp and BIRsp across a slice reset
------------------------------------

The slice links' BISnp queues and the heads' port queues were reset by ``rst_n`` only, and the BI
tag ``{5'b0, slice, entry}`` could not tell one life of a slice from the next. A BISnpInv held in
the top over a power failure, or a late BIRspI to one sent before it, completed the back-invalidate
of the next life that reused its entry number, so a reader was granted a line that its owner
still held dirty. The power controller now counts releases of the slice reset in five bits, the
top puts the count in the BI tag's upper bits as a BISnp enters the head's port queue, the slice
links' BISnp queues are emptied while the slices are in reset, and each slice link discards a
BIRsp whose life is not the present one. The two places of a head's port queue keep their
entries, so ``head<n>_bisnp_valid`` still never falls before its transfer.

Tests
-----

Both tests are in the top testbench and run inside two of its twelve runs, since sign-off takes
at most twelve (``pooled_fair`` inside ``directed``, ``bi_reset`` inside ``power_fail``).

On the RTL of release 1.2 (commit 4c53bf3):

::

   ERROR cycle 472: MemWr host 4 tag 0x185 line 0x000041a34cdc (slice 2 bank 1 set 3) pooled of
     head 1 not answered within 200 cycles of its acceptance at cycle 271, while the stream lasts
   head 1 got 0 RwD answered in a stream of 2000 cycles, expected at least 10
   ERROR cycle 2293: MemRdS host 0 tag 0x08c line 0x000036bf2d08 (slice 0 bank 0 set 40) reads
     while host 12 holds the line dirty since cycle 2156

The second path of ``bi_reset`` alone (late answers, no port stalled) failed the same way at
seeds 1 to 6. On the repaired RTL both tests pass at seeds 1 to 7, about 500 RwD are answered in
each 2,000-cycle phase of ``pooled_fair`` with the longest wait 17 cycles, and two BISnpInv from
before the failure reach head 3's hosts, whose answers are discarded. All twelve top runs take
18.0 s in Verilator.

Writing the tests also mended the reference model, which forgot only one line of a slice at each
slice reset, and added a check that every output holds valid and data until its transfer.

Layout
------

The slice's synthesis and layout gave release 1.2's figures (29,202 cells at synthesis; 35,705
cells, 5,569.7 um2 and a clock mean of 248.4 ps at SS after routing).
At the top the 185 new registers (11,818) gave a clock tree 50 ps later than release 1.2's (mean
at SS 573.3 against 520.5 ps, 16 to 17 clock cells deep against 17 to 18, with the upper levels
slower), and the ``clk_cfg`` chain's trim cell then overshot its aim by 13 ps, leaving ``clk_cfg``
19 ps after ``clk_core`` at SS, beyond review row CR-1's 15 ps. The trim loop had judged its
first cell by a zero delay, so any shortfall took one. With the trim cell's expected 12 ps it now
goes in only while more than half of it is missing.

.. list-table::
   :header-rows: 1

   * - Figure, flow's final report
     - release 1.2
     - first run
     - with the trim fix
     - with the scan enable's delay cells
   * - top cells, cell area (um2)
     - 65,577, 9,610.1
     - 67,621, 9,880.6
     - 66,054, 9,773.5
     - 65,841, 9,766.0
   * - top setup at SS, hold at FF (ps)
     - +30.6 (sign-off), +11.9
     - +29.8, +11.4
     - +30.5, +11.8
     - +38.9, +11.5
   * - ``clk_core`` registers, mean at SS (ps)
     - 520.5
     - 573.3
     - 570.5
     - 570.3
   * - ``clk_cfg`` registers at SS, FF against ``clk_core`` (ps)
     - +14.2, -5.4 (sign-off)
     - +19.0, -1.1
     - +5.6, -8.4
     - +5.8, -8.0

The last column is the released layout. The tenth ``make signoff`` found ``scan_en``, timed as data
in flat timing, 0.3 ps short of its hold budget at FF into a slice's scan flops; the slices' views
carry no check on that pin, so the top's flow now puts one delay cell in front of each slice's
``scan_en`` pin (record "make signoff, tenth run from a clean clone").
