Design review
=============

The specification was reviewed twice before design work, by working concrete cases through it.
Rows DR-1 to DR-11 come from the first review and SR-1 to SR-6 from the second. Rows MF-1 to MF-3
come from the protocol models, RN-1 to RN-8 from the runs of the finished design, CR-1 to CR-6 from
the review of the changed clock plan, and ER-1 to ER-14 from the review of the spare cells and
the ECO stage. Every fault in the
first table held for the specification as first written and is fixed in the current one, except
MF-3, which the slice cannot fix. The changed plan
was reviewed again, and its findings are in the second table. A model run named below is recorded
with the models. A bench test or other run is marked planned until it exists.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - With one FIFO per head, a request waiting for a busy slice blocks the requests behind it for
       other slices. Four heads into four slices saturate near 0.66 lookups per cycle per slice.
     - high
     - Each head buffer holds a 32-entry queue per slice, each with a head register. The workload
       offers each slice more than one lookup per cycle.
     - top bench, workload run, ``lookups_per_kcycle``
   * - DR-2
     - A miss installs line X in a free way while a second miss to the same set reads the bank. The
       queued write drains and its entry retires before the second compares, so the second
       installs over X and X's sharers are lost.
     - high
     - In S3 a lookup also takes every word written to its bank since its read was launched.
     - pipeline model (``pipeline_dr2`` shows the fault, ``pipeline`` passes), slice bench,
       directed run of two misses to one set with a queue drain between them
   * - DR-3
     - A victim chosen in S3 is not yet recorded when a request for the victim's line is in S1. The
       request hits and adds its host, and the eviction back-invalidates only the old sharers.
     - high
     - A hit on a way held as a victim keeps its tracker entry and waits until the victim's entry
       has installed its line, and a way whose line matches a lookup in S1 or S2 is not chosen as
       victim.
     - pipeline model (``pipeline_dr3`` shows the fault, ``pipeline`` passes), slice bench,
       directed run of a miss and requests for its victim line at several spacings
   * - DR-4
     - A replay matches a later request for its own line in the conflict queue and queues again. No
       entry for the line is active, so nothing ever replays and the queue fills.
     - high
     - A replay skips the conflict-queue compare, and its line stays reserved from the retirement
       until the replay allocates.
     - message and pipeline models (``protocol_dr4`` and ``pipeline_dr4`` show the fault,
       ``protocol`` and ``pipeline`` pass), slice bench, directed run of three requests to one line
       during a back-invalidate
   * - DR-5
     - Two slices answer hosts of one head in one cycle, or a slice command meets a pooled one at
       the channel. The held grant is overwritten by the next lookup, and full thresholds act only
       after lookups in flight overrun them.
     - high
     - Five places on each grant output (S3 and four behind it), admission at S0 only with room for
       every lookup in flight, a 2:1 round-robin at the channel merge, and back-invalidate
       completions that re-enter at S0.
     - top bench, back-pressure run on every output link, checked against the reference model
   * - DR-6
     - A double-bit error in the word of a line owned dirty by one host is rewritten as invalid.
       Another host then gets Cmp-E without a BISnp, and two hosts hold the line exclusive.
     - high
     - The way is poisoned until the next clear, and a miss in its set first back-invalidates the
       requested line at all 16 hosts.
     - top bench, ECC run with a double-bit error injected in a macro and the line then requested
       by another host, and the slice bench ECC run
   * - DR-7
     - Power-good falls in mid-traffic and every clamp closes. A shared request at the front of a
       head queue waits forever, the pooled requests behind it never reach memory, and BIRsp for the
       slices blocks its port.
     - high
     - While a slice's traffic clamps are closed, the top accepts its Req and RwD with an error NDR
       and discards its BIRsp.
     - top bench, power-failure run that checks pooled traffic completes
   * - DR-8
     - With ``clk_cfg`` made inside the block, a master on ``clk_core`` counts each ready twice, and
       a master on the other phase of its own divided clock misses setup.
     - high
     - ``clk_cfg`` is an input port, divided by the chip's clock generator, and the AXI4-Lite,
       ``irq`` and ``pwr_dir_en`` budgets are set against it.
     - top bench AXI4-Lite run on ``clk_cfg``, early sign-off run of the top's constraints in every
       mode (CI, ``early-top``)
   * - DR-9
     - Counted by registers, the grant reached the ports in cycle 10, and registering the slice's
       responses above it for the 415 um path from slice 3 to head 0 made it 11.
     - medium
     - Hash and decode share the port register's cycle, the slice has four registers, and responses
       are registered above their slice, so the completion reaches the head port in cycle 9.
     - top bench, workload run, ``hit_latency_cycles``, and placed timing of the response path
       (the routed top meets setup and hold in every mode)
   * - DR-10
     - Lines that share the bank bits read one bank every cycle and each writes a word back. The
       write queue fills after four lookups, and the slice runs at 500 lookups per 1,000 cycles.
     - medium
     - Bank and set are XOR hashes of upper address bits, a lookup writes only when its word changes,
       and the specification states the rate of a single-bank stream.
     - top bench, strided run that prints its rate
   * - DR-11
     - A clear walker that enters the pipeline puts one word per cycle into one bank's queue, so
       2,048 words take at least 2,048 cycles.
     - medium
     - The walker writes one set of all sixteen macros per cycle, bypassing the pipeline, while the
       traffic clamps are closed.
     - top bench, power-sequence run that checks ``clear_done`` after slice reset
   * - SR-1
     - An owner holds X dirty, a back-invalidate for X is under way, and 16 more requests for X fill
       the conflict queue. Admission then stops every lookup, including the owner's MemWr and the
       resume, and the slice hangs. A host that stops taking BISnp until its MemWr completes does
       the same through a full ``bisnp`` FIFO.
     - high
     - Only new Req lookups need conflict-queue room, a replay keeps its place until it allocates,
       and the ``bisnp`` FIFO is left out of admission.
     - message and pipeline models (``protocol_admission`` and ``pipeline_admission`` show the
       fault), slice bench, directed run that fills the conflict queue behind a back-invalidate
   * - SR-2
     - A host that does not own X writes it while others share it. Their copies stay stale after the
       write completes, or an owner's later writeback overwrites the completed write.
     - high
     - MemWr is accepted only from the owner or the only sharer. Otherwise it gets an error NDR and
       nothing is written, and a host must own a line before it writes it.
     - message model (``protocol_write_rule`` shows the fault, ``protocol_rogue`` passes), slice
       bench, directed run of MemWr from a non-owner to a shared and to an owned line
   * - SR-3
     - Four misses hold the four ways of a set as victims, and a fifth misses in that set. No way is
       eligible and no retirement names its line, so it never replays. A request for a victim's
       line waits the same way.
     - high
     - Such a miss, and a request that hits a victim's way, keeps its tracker entry and reads its
       set again when a way of the set becomes free (as R2-1 and R2-4 set it). A set with four
       poisoned ways gives an error NDR.
     - message and pipeline models (``protocol_set_wake`` and ``pipeline_set_wake`` show the
       fault), slice bench, directed run of five misses to one set during back-invalidates
   * - SR-4
     - An owner's dirty line is poisoned and the owner writes it back. The write misses and
       broadcasts BISnpInv to the owner, which answers only after the write's Cmp. Two such writes
       hold both RwD entries and stop every other MemWr of the slice.
     - high
     - MemWr and MemClnEvct never trigger the broadcast. A MemWr that misses in a poisoned set is
       forwarded and completed at once.
     - message model (``protocol_poison_write_back`` shows the fault, ``protocol`` passes), top
       bench ECC run and slice bench ECC run, each with the owner's writeback to a poisoned set
   * - SR-5
     - With one response queue per slice, an answer for a busy head blocks the answers behind it for
       idle heads. Random destinations saturate near 655 lookups per 1,000 cycles.
     - high
     - The top keeps a response queue per slice and head behind the clamps, and the workload chooses
       hosts and slices at random.
     - top bench, workload run, ``lookups_per_kcycle``
   * - SR-6
     - Shifting a pattern with the slices powered passes zeros through ``rail_on``, which drops
       ``pwr_dir_en``. The regulator can cut VDD_DIR while the slice chains shift.
     - high
     - A gate after the register holds ``pwr_dir_en`` high while ``scan_mode`` is high.
     - scan shift simulation that checks ``pwr_dir_en`` stays high (``make check-scan``)
   * - MF-1
     - A lookup that changes no word (an unchanged hit, an error NDR, a MemClnEvct or MemRdI that
       changes nothing) ends without a directory write. If only a write wakes waiters, the requests
       queued behind it for its line never replay.
     - high
     - Every retirement wakes the waiters, and an entry that writes nothing retires one cycle after
       its compare.
     - message and pipeline models (``protocol`` and ``pipeline`` pass), slice bench, directed run
       in which a replay changes no word while a second request waits behind it
   * - MF-2
     - A request leaves S1 to queue behind an entry, and the entry's word is written while the
       request is in S2 or S3. The entry retires before the request is in the queue, so no wake-up
       reaches it and it waits forever.
     - high
     - A request enters the conflict queue at S1, in the cycle of its tracker match, and an entry
       that retires in that cycle is not matched. A replay is matched again at S1.
     - pipeline model (``pipeline_wake`` shows the fault, ``pipeline`` passes), slice bench,
       directed run in which a request matches an entry while that entry's word is written
   * - MF-3
     - Host 1 holds X in E, and X's word is poisoned. Host 0, which does not own X, sends MemWr. The
       write misses and is forwarded and completed, so host 1's copy is stale.
     - medium
     - None in the slice, because the owner of a poisoned line is unknown. Owning a line before
       MemWr is a host rule, and the MemWr error NDR is a best-effort check.
     - message model (``protocol_rogue_poison`` shows the case), slice bench ECC run, MF-3 step: a
       non-owner's MemWr to a poisoned line in each way, which expects the write forwarded


Review of the changed plan
--------------------------

The plan as changed by the first two reviews and the protocol models was reviewed once more, in the
same way, before the fixes below went into the RTL. The failing cases are stated for the plan as it
stood then. A slice bench case that is still being added is marked planned.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R2-1
     - Four misses hold the four ways of a set as victims, and each victim's host has its own Req
       for that line outstanding, so it answers the BISnpInv only after BIConflictAck. More misses
       in the set keep their entries and wait. Every waiter's failed compare woke all the others, so
       with four or more waiters a resume entered S0 in every cycle. The BIConflicts waited behind
       the resumes, no BIRspI came, and the slice deadlocked.
     - high
     - Slice RTL. A waiter wakes only when a way of its set becomes free, never on another waiter's
       compare. An RwD that has waited one cycle goes ahead of resumes and replays, and resumes and
       replays take turns, each picked in rotating order.
     - slice bench, directed run of four back-invalidates whose hosts send BIConflict, with more
       misses waiting in the set (``case_r21``)
   * - R2-2
     - After a power failure the slices leave reset and clear while ``iso`` keeps the traffic clamps
       closed. The crossbar register still drove its valid into the slice, so the slice took a
       shared request that the top also answered with an error NDR. The slice's BISnp for it was
       lost at the clamp and its entry waited for good, and a grant still in the slice's output when
       the clamps opened gave the host a second answer.
     - high
     - Top RTL. The valids that the top drives into a slice are ANDed with the traffic-clamp
       enable, and the clamp state in the cycle a request leaves its crossbar register decides once
       whether the slice or the top answers it.
     - top bench, power-failure run through recovery with shared traffic, and power-cycle run. Both
       fail on a second answer to one request.
   * - R2-3
     - In the peak workload every lookup needs an NDR, so the four slices make four NDRs per cycle
       for random heads, and the four head ports carry at most four. A cycle in which a head's port
       idles while answers for it wait behind another head's is lost for good. With four-entry
       queues per slice and head, the least slice stayed well under 990 lookups per 1,000 cycles.
     - high
     - Top RTL. Five-entry response queues, crossbars that prefer heads with fewer than two queued
       answers, and a turn for nearly full queues in every other cycle. The specification states
       that with every lookup needing an NDR the least slice stays a little under 990, so the
       sustained workload sends part of its Req as MemRdI, and the figure is the directory's lookup
       rate.
     - top bench, workload run, ``lookups_per_kcycle`` with a quarter of the Req sent as MemRdI
   * - R2-4
     - A waiter's decision to wait is still in the tracker-update staging register when the write
       that frees a way of its set reaches the macro. A wake-up that looked only at waiting entries
       missed it. With the other ways poisoned, the waiter stayed until an unrelated lookup touched
       the set, and every Req for its line waited behind it.
     - medium
     - Slice RTL. The wake-up also sees the staging register, so a waiter whose wait is applied in
       that cycle resumes.
     - slice bench, directed run of that case (``case_r24``)
   * - R2-5
     - Host 2's MemWr with tag 7 to a line that host 3 shares gets an error NDR and no memory
       command, but its data has already gone down the data path. Host 2's next MemWr with tag 7, to
       another line, is accepted, and the DRAM controller pairs that command with the stale data.
     - medium
     - Interface specification and integration notes. The device's data path must drop the write
       data of a MemWr by its error NDR.
     - top bench, every run fails on a memory command for a request that gets the error NDR. The
       data path's part is checked at chip integration.
   * - R2-6
     - Power-good falls in mid-traffic. It passes a two-register synchronizer and the power
       controller's register, so the clamps stay open for three or four ``clk_core`` edges. A slice
       failing in that window can put a false MemWr on a memory channel, or an unknown value on the
       ECC flags into ``IRQ_STATUS``.
     - medium
     - Integration notes. The regulator must drop power-good at least 4 ns before VDD_DIR falls
       below 0.63 V.
     - none in the block, because its benches model no regulator. The regulator is checked against
       the rule at chip integration.
   * - R2-7
     - Line L is in S with host 2 alone. Host 5's MemRdS for L enters S0 one cycle ahead of host 2's
       MemWr for L. The MemWr is judged on the word with host 5 added and gets an error NDR,
       although host 2 kept the host rules. The specification said the MemWr was judged on the word
       that the entry had read.
     - low
     - Slice RTL. The MemWr is judged on the newest word, the staged write and the bypass included,
       so its outcome follows S0 order. The interface specification tells hosts that a sole sharer's
       MemWr can be refused this way, and that a host takes the line in E to be sure of its write.
     - slice bench, directed run ``case_r27``: a sole sharer's MemWr from 3 cycles ahead of to 4
       cycles behind another host's MemRdS, each outcome checked against S0 order
   * - R2-8
     - Counted from the request's handshake to the completion's handshake, an uncontended hit takes
       10 cycles, not the 9 that the specification claimed. The figure's end point was not defined.
     - low
     - Specification. ``hit_latency_cycles`` runs from the handshake (cycle 0) to the later of the
       cycles in which the memory command and the completion are valid at their ports, which gives
       9. Counted to the handshakes, the same hit takes 10, also within the limit.
     - top bench, workload run, ``hit_latency_cycles``

Findings from the runs
----------------------

The runs of the finished design showed one more case against the plan's budgets, RN-1. It was
worked through in the same way, with its figures from the top bench and a model of the head
queues. Rows RN-2 to RN-5 were found on release 1.2 with its benches passing, and are mended in
release 1.3. Rows RN-6 to RN-8 were found on release 1.3's runs, and are mended in release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - RN-1
     - Every head sends a request in every cycle, each to a slice picked at random. A head takes a
       request only while all four of its queues have room, so the slices together take exactly
       what they can serve and the backlog of each slice wanders with nothing to refill it. Once a
       slice's queues in all four heads run dry it idles while the others stay full. With 32
       entries a queue the least slice reads 971 to 995 lookups per 1,000 cycles over 32 seeds
       (mean 986.1), against the bar of 990.
     - medium
     - None within the plan. A crossbar preference for full queues gained under three lookups per
       1,000 cycles on the mean and none on the least seed. The model reaches 990 at every seed
       only with about 128 entries a queue, four times what each head's 128-entry register file
       holds. The figure at seed 1, which sign-off takes, passes, and the shortfall at other seeds
       stays open.
     - top bench, workload run at seeds 1 to 32, and ``model/head_queues.py`` (record "Workload
       throughput")
   * - RN-2
     - One head streams pooled MemClnEvct or MemInv on its ``req`` port and pooled MemWr on its
       ``rwd`` port to one channel while another head sends pooled MemWr there. The head's Req and
       RwD share its answer place and rise together when it frees, after other heads' grants have
       moved the round-robin past both, so the Req wins every time. The head's MemWr and
       BIConflict get no answer for as long as the stream lasts, its RwD queue fills, and its
       shared write-backs cannot enter, which stalls back-invalidates of other heads.
     - high
     - The pooled launch grants the least recently granted request, so a waiting request has at
       most seven other grants ahead of it. The other arbiters of the top gate all their
       requesters together and needed no change.
     - top bench, ``pooled_fair`` in the ``directed`` run (record "Pooled launch order and BI tag
       life, release 1.3")
   * - RN-3
     - BISnpInv wait in the top when a head's ``bisnp`` port stalls, and ``pwr_dir_good`` falls.
       After the recovery they are sent, and a host's BIRspI, or a late BIRspI to a BISnpInv sent
       just before the failure, carries the same ``{slice, entry}`` as a back-invalidate of the new
       life and completes it. The reader is granted a line whose owner still holds it dirty.
     - high
     - The BI tag carries the count of slice reset releases, the life, and the top discards a BIRsp
       of another life. The BISnp queues above the slices are emptied while the slices are in
       reset; the two places of each head's port queue still send theirs.
     - top bench, ``bi_reset`` in the ``power_fail`` run (same record)
   * - RN-4
     - The slice's power workload was the throughput run: 64 lines, each in a set of its own, read
       by host 0 alone, so every lookup read one valid word and every sharer vector held one bit,
       well below the specified peak.
     - medium
     - The slice bench's ``peak`` run fills every way of every set with lines shared by all 16
       hosts and then sends one MemRdS per cycle from random sharers over all banks. It is the
       slice's power workload, and the top's VDD_DIR takes the slices' power from it.
     - sign-off ``power`` and ``ir`` at both levels (same record)
   * - RN-5
     - The SLVT limit of 28% was judged on the synthesized netlists only, while repair after the
       clock tree and routing raises the share to about 20% in the slice.
     - low
     - ``make signoff`` judges each level's routed netlist and each ECO netlist
       (``make slvt-final``, ``make slvt-eco``), and ``make slvt-fails`` shows the check failing.
     - ``make signoff``
   * - RN-6
     - The flow's timing of the release 1.3 top read three RwD crossbar endpoints 5.9 to 10.6 ps
       worse than sign-off: the layout tool's timer takes gate inputs that carry one signal as
       switching together. Its output ports read 27 to 71 ps worse: it counts an output delay from
       the other side of the reference register's clock arrival, and with two corners loaded picks
       another reference register.
     - medium
     - Every layout session times such inputs one by one; the flow's endpoint slacks come from one
       session a corner, with output delays counted as sign-off counts them, and the correlation
       reads sign-off's output port rows (record "Timing correlation: inputs that switch
       together").
     - ``make timing-correlation``, ``make timing-correlation-fails``
   * - RN-7
     - The slice ECO trial's sign-off judged power and IR on the throughput run (64 lines, one
       sharer each), lighter than the specified peak that the slice's own sign-off takes.
     - low
     - The trial's bench lists the peak run, and its sign-off takes it as the power workload.
     - ``signoff/eco_slice.toml`` in ``make signoff``
   * - RN-8
     - ``make signoff`` took about five hours in one line of steps, more than a session, and
       release 1.3's run was finished by hand.
     - medium
     - After the layout, the release lane and the ECO trial lane run side by side.
     - ``make signoff`` (record "make signoff, eleventh run from a clean clone")

Review of the clock plan
------------------------

The clock trees of both levels were rebuilt to cut the insertion delay (specification, Clock
trees). The changed clocking section was reviewed in the same way, against a trial layout of the
new trees, by working each mode and corner, scan shift through the clock gates, the alignment of
``clk_cfg``, hold at FF across the boundary, the clamps' release path and the sign-off clock checks.
The trunk, the switched domain, the clamp and reset paths, hold at FF, scan shift and the clock
checks passed. The faults below were found.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - CR-1
     - ``clk_cfg``'s root delay was a chain of RVT hold buffers, aimed at ``clk_core``'s mean at SS
       alone. The chain shrinks by 2.03 from SS to FF and the LVT trees by 1.57, so ``clk_cfg``
       met ``clk_core`` within 7 ps at SS but came 44 ps early at TT and 63 ps early at FF.
     - medium
     - The delay cells are LVT like the trees. LVT hold buffers still left ``clk_cfg`` 21.7 ps
       early at TT and 29.1 ps at FF in release 1.1. Since release 1.2 the chain is built of BUFx4
       cells, the trees' own kind, aimed 4 ps late at SS, and a trim cell goes in only while more
       than half of it is missing: +3.1, -2.4 and -8.8 ps at SS, TT and FF in release 1.4.
     - sign-off ``clocks`` (record "make signoff, eleventh run from a clean clone")
   * - CR-2
     - The top's side of ``u_slice0/req_ready`` to ``g_channel[0].u_link.slice_req_data`` takes
       about 697 ps of the 600 ps that the top's side of a slice path is allowed (clamp, logic
       and three hold buffers). It closes only because the slice delivers ``req_ready`` 223 ps
       after its registers, well inside its 370 ps.
     - medium
     - The split of 600 and 400 ps is a planning budget, and sign-off times every path whole with
       the slices' views. Since release 1.4 the layout's stages after the clock tree bound every
       path from a slice output to a top register by the slice's own delay to its pin plus 600 ps
       (630 ps for the ready outputs), and the final report lists the longest top side through
       every slice pin. Release 1.4 has no path over 600 ps; the worst is ``u_slice3/birsp_ready``
       at 594.1 ps, every valid and data output is under 553 ps (release 1.3: eleven over, by 0.2 to
       71 ps; release 1.2: eight, by 2 to 31 ps).
     - the top's final report of slice pin paths (record "Slice pin paths held to their budget"),
       sign-off ``slack`` at both levels and flat timing
   * - CR-3
     - The specification said that the top's registers are balanced to the slice's insertion delay
       from its view. The view's shorter arc is set by the slice's SRAMs, not its registers, so
       balancing to the arcs' middle would clock the top about 18 ps before the slices' registers.
       The builder in fact balanced to within 10 ps of the slices' mean register arrival.
     - low
     - Specification reworded. The offset between the top's mean and the slices' mean, each from
       the port, is in the run record at SS and FF.
     - record "Clock trees, release 1.1"
   * - CR-4
     - The integration notes gave the release 1.0 insertion delays (``clk_core`` 809.5 ps at SS).
       An integrator who balances to them with the new trees clocks the port registers about
       245 ps late, which breaks hold at the block's outputs.
     - medium
     - The notes' clock table and skew figures come from the release 1.1 sign-off run.
     - release 1.1 run, sign-off ``clocks``
   * - CR-5
     - The specification said every clock cell is LVT. The clock gates keep the threshold that
       repair gives them (at the top 624 SLVT, 229 LVT and 91 RVT), so their delay scales
       differently across corners from the buffers'.
     - low
     - Specification corrected. The gated and free registers stay within sign-off's skew bounds
       at every corner.
     - sign-off ``clocks`` at both levels
   * - CR-6
     - Every mode holds ``scan_en`` by case analysis (0 in the functional modes, 1 in
       ``scan_shift``), so no mode times the clock gates' test enables or the flops' scan enables.
       An estimate gives about 350 ps from the port to slice 3 against a 10 ns cycle.
     - low
     - Sign-off's modes still hold ``scan_en``; freeing it in ``scan_shift`` would change the
       constraints that sign-off judges. It is timed apart instead, in flat timing across both
       levels with the ``scan_shift`` constraints and its case analysis lifted. The first such run
       found one miss, the test enable of ``clk_cfg``'s ``clockgate$_8`` near the port, 10.2 ps
       short of hold at FF. The top's clock-tree stage now repairs ``scan_en``'s hold (two delay
       cells there), and the run passes, +30.1 ps at FF in the release 1.1 run (specification,
       Test).
     - ``make flat-timing-scan-enable``, a step of ``make signoff`` (record "Scan enable timing,
       first run")


Spare cells and the ECO stage
-----------------------------

The spare plan and the ECO stage of release 1.2 were reviewed by working concrete cases through
them: a spare flop put into service in each clock domain and in scan shift, a top spare driving a
slice input and a slice spare driving a slice output through its clamp, an ECO net across the slice
row, hold at FF on a rerouted net, and the switched domain off. The review read the first trial
layouts and ECO runs. Rows ER-1 to ER-3, ER-9, ER-11 and ER-14 were fixed before the release run;
the others stand as written.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - ER-1
     - The stage wrote slack before and after but failed on neither, and timed ``slices_on`` alone.
       Three runs of the top trial ended with negative setup (down to -390.9 ps) and a passing
       proof.
     - high
     - The stage times every mode from the ECO database on its extracted parasitics and fails on
       negative setup or hold at SS or FF, on routing markers and on slew or capacitance
       violations. Long patch wires (over 40 um) are driven by spare buffers, and equal nets are
       chosen by distance and setup slack. The top trial now keeps its +29.0 ps.
     - ``make eco-top``; the trial's sign-off run
   * - ER-2
     - Database names escape the brackets of register names, the netlist's do not, so the stage
       found only 11 of the top's 477 ungated clock leaves and clocked a new flop from a leaf up to
       404 um away, stretching a frozen clock net.
     - high
     - Names are normalised in one place, and the stage fails if any register has no place. A new
       flop takes the nearest spare flop within 30 um of wire of an ungated leaf of its clock, or
       the stage refuses and names the register. The record gives its clock arrival.
     - ``make eco-top`` (``spare_g033_flop_0`` on ``clknet_leaf_14_clk_cfg``, 10.3 um added)
   * - ER-3
     - The same names left the reach check without the changed register's pin and steered the
       choice among equal nets towards the die's origin.
     - medium
     - Fixed with ER-2. Every tap of an existing net in the top trial is now 29 um or less.
     - ``make eco-top``, ``make eco-refuses``
   * - ER-4
     - The slice abstract blocks M1 to M6, and M7 runs north to south, so a top net crosses a slice
       only north to south on M7. The row's centre lies 64 to 68 um from the nearest spare group,
       beyond the 60 um reach, and an unbuffered x1 spare reaches the slew limit at about 23 fF.
     - medium
     - None in this release. Long patch wires now get a spare buffer, and a gate out of reach is
       refused. No trial crosses the row.
     - not tested
   * - ER-5
     - The mapper uses one buffer kind, and no step adds a delay spare on a hold path, so the 101
       hold delay spares of the top and 40 of each slice cannot be used by the stage.
     - medium
     - The BUFx4 spares now drive long patch wires. Hold repair with delay spares is not written.
     - not tested
   * - ER-6
     - The clamp, UPF, scan and spare checks run on the release netlist only, not on an ECO
       netlist. The clamp rule for a top spare is held only by the equivalence proof.
     - medium
     - None in this release; the trial's sign-off runs its structure and crossings checks.
     - not tested
   * - ER-7
     - A slice ECO writes no views, so the top's trial and GDS keep the release slice.
     - medium
     - The integration notes say to build the slice's views and time the top with them before
       such a release.
     - not tested
   * - ER-8
     - Where a changed output port resolves to an existing net, the stage moves that net's driver
       to the port and can leave its other loads undriven.
     - medium
     - None in this release; no trial changes a port.
     - not tested
   * - ER-9
     - The edits cleared dont_touch on used spares, tie nets and clock nets and never set it again.
     - low
     - The flag is restored on every net whose mark the edits cleared, and set on every unused
       spare.
     - ``make eco-top`` record
   * - ER-10
     - The trial configurations freeze base layers, pins and outline only, not ports, the clock
       tree or the grid's layers, and the ECO changed every signal metal from M1 to M7.
     - low
     - None in this release. The record lists the layers changed.
     - the trials' sign-off runs
   * - ER-11
     - The record had no verdict and no hashes, so an old record could stand beside newer files.
     - low
     - The record prints PASS or FAIL for each check with the sha256 of its inputs, and fails the
       target on any FAIL.
     - ``make eco-top``, ``make eco-slice``
   * - ER-12
     - Only the reach refusal is tested. A change that ties a point to a constant is refused, and a
       wrong match from random patterns ends in a failed proof without a retry.
     - low
     - None in this release.
     - ``make eco-refuses``, ``make eco-proof-fails``
   * - ER-13
     - A spare flop put into service has no scan access, so its output is an uncontrollable source
       for the logic it feeds in test.
     - low
     - The integration notes state that it joins no chain. Its effect on test coverage is not
       measured.
     - not tested
   * - ER-14
     - The specification and integration notes did not describe the ECO stage.
     - low
     - The integration notes describe the stage, its reach, proof, record and sign-off
       configurations.
     - integration notes, Metal-only ECO
