Design review
=============

The specification was reviewed twice before design work, by working concrete cases through it.
Rows DR-1 to DR-11 come from the first review and SR-1 to SR-6 from the second. Rows MF-1 to MF-3
come from the protocol models. Every fault below held for the specification as first written and
is fixed in the current one, except MF-3, which the slice cannot fix. A model run named below is
recorded with the models. A bench test or other run is marked planned until it exists.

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
     - top bench, workload run, ``lookups_per_kcycle`` (planned)
   * - DR-2
     - A miss installs line X in a free way while a second miss to the same set reads the bank. The
       queued write drains and its entry retires before the second compares, so the second
       installs over X and X's sharers are lost.
     - high
     - In S3 a lookup also takes every word written to its bank since its read was launched.
     - pipeline model (``pipeline_dr2`` shows the fault, ``pipeline`` passes), slice bench run of
       two misses to one set with a queue drain between them (planned)
   * - DR-3
     - A victim chosen in S3 is not yet recorded when a request for the victim's line is in S1. The
       request hits and adds its host, and the eviction back-invalidates only the old sharers.
     - high
     - A hit on a way held as a victim keeps its tracker entry and waits until the victim's entry
       has installed its line, and a way whose line matches a lookup in S1 or S2 is not chosen as
       victim.
     - pipeline model (``pipeline_dr3`` shows the fault, ``pipeline`` passes), slice bench run of a
       miss and a request for its victim line one and two cycles apart (planned)
   * - DR-4
     - A replay matches a later request for its own line in the conflict queue and queues again. No
       entry for the line is active, so nothing ever replays and the queue fills.
     - high
     - A replay skips the conflict-queue compare, and its line stays reserved from the retirement
       until the replay allocates.
     - message and pipeline models (``protocol_dr4`` and ``pipeline_dr4`` show the fault,
       ``protocol`` and ``pipeline`` pass), slice bench run of three requests to one line during a
       back-invalidate (planned)
   * - DR-5
     - Two slices answer hosts of one head in one cycle, or a slice command meets a pooled one at
       the channel. The held grant is overwritten by the next lookup, and full thresholds act only
       after lookups in flight overrun them.
     - high
     - Five places on each grant output (S3 and four behind it), admission at S0 only with room for
       every lookup in flight, a 2:1 round-robin at the channel merge, and back-invalidate
       completions that re-enter at S0.
     - top bench, back-pressure run on every output link, checked against the reference model
       (planned)
   * - DR-6
     - A double-bit error in the word of a line owned dirty by one host is rewritten as invalid.
       Another host then gets Cmp-E without a BISnp, and two hosts hold the line exclusive.
     - high
     - The way is poisoned until the next clear, and a miss in its set first back-invalidates the
       requested line at all 16 hosts.
     - top bench, ECC run with a double-bit error injected in a macro and the line then requested
       by another host (planned)
   * - DR-7
     - Power-good falls in mid-traffic and every clamp closes. A shared request at the front of a
       head queue waits forever, the pooled requests behind it never reach memory, and BIRsp for the
       slices blocks its port.
     - high
     - While a slice's traffic clamps are closed, the top accepts its Req and RwD with an error NDR
       and discards its BIRsp.
     - top bench, power-failure run that checks pooled traffic completes (planned)
   * - DR-8
     - With ``clk_cfg`` made inside the block, a master on ``clk_core`` counts each ready twice, and
       a master on the other phase of its own divided clock misses setup.
     - high
     - ``clk_cfg`` is an input port, divided by the chip's clock generator, and the AXI4-Lite,
       ``irq`` and ``pwr_dir_en`` budgets are set against it.
     - early sign-off run of the top's constraints in every mode, top bench AXI4-Lite run on
       ``clk_cfg`` (planned)
   * - DR-9
     - Counted by registers, the grant reached the ports in cycle 10, and registering the slice's
       responses above it for the 415 um path from slice 3 to head 0 made it 11.
     - medium
     - Hash and decode share the port register's cycle, the slice has four registers, and responses
       are registered above their slice, so the completion reaches the head port in cycle 9.
     - top bench, workload run, ``hit_latency_cycles``, and placed timing of the response path
       (planned)
   * - DR-10
     - Lines that share the bank bits read one bank every cycle and each writes a word back. The
       write queue fills after four lookups, and the slice runs at 500 lookups per 1,000 cycles.
     - medium
     - Bank and set are XOR hashes of upper address bits, a lookup writes only when its word changes,
       and the specification states the rate of a single-bank stream.
     - top bench, strided run that prints its rate (planned)
   * - DR-11
     - A clear walker that enters the pipeline puts one word per cycle into one bank's queue, so
       2,048 words take at least 2,048 cycles.
     - medium
     - The walker writes one set of all sixteen macros per cycle, bypassing the pipeline, while the
       traffic clamps are closed.
     - top bench, power-sequence run that checks ``clear_done`` after slice reset (planned)
   * - SR-1
     - An owner holds X dirty, a back-invalidate for X is under way, and 16 more requests for X fill
       the conflict queue. Admission then stops every lookup, including the owner's MemWr and the
       resume, and the slice hangs. A host that stops taking BISnp until its MemWr completes does
       the same through a full ``bisnp`` FIFO.
     - high
     - Only new Req lookups need conflict-queue room, a replay keeps its place until it allocates,
       and the ``bisnp`` FIFO is left out of admission.
     - message and pipeline models (``protocol_admission`` and ``pipeline_admission`` show the
       fault), slice bench run that fills the conflict queue behind a back-invalidate (planned)
   * - SR-2
     - A host that does not own X writes it while others share it. Their copies stay stale after the
       write completes, or an owner's later writeback overwrites the completed write.
     - high
     - MemWr is accepted only from the owner or the only sharer. Otherwise it gets an error NDR and
       nothing is written, and a host must own a line before it writes it.
     - message model (``protocol_write_rule`` shows the fault, ``protocol_rogue`` passes), slice
       bench run of MemWr from a non-owner to a shared and to an owned line (planned)
   * - SR-3
     - Four misses hold the four ways of a set as victims, and a fifth misses in that set. No way is
       eligible and no retirement names its line, so it never replays. A request for a victim's
       line waits the same way.
     - high
     - Such a miss keeps its tracker entry and reads its set again after each directory write or
       compare result for that set, requests for a victim's line wake when its entry retires, and a
       set with four poisoned ways gives an error NDR.
     - message and pipeline models (``protocol_set_wake`` and ``pipeline_set_wake`` show the
       fault), slice bench run of five misses to one set during back-invalidates (planned)
   * - SR-4
     - An owner's dirty line is poisoned and the owner writes it back. The write misses and
       broadcasts BISnpInv to the owner, which answers only after the write's Cmp. Two such writes
       hold both RwD entries and stop every other MemWr of the slice.
     - high
     - MemWr and MemClnEvct never trigger the broadcast. A MemWr that misses in a poisoned set is
       forwarded and completed at once.
     - message model (``protocol_poison_write_back`` shows the fault, ``protocol`` passes), top
       bench, ECC run with a double-bit error followed by the owner's writeback (planned)
   * - SR-5
     - With one response queue per slice, an answer for a busy head blocks the answers behind it for
       idle heads. Random destinations saturate near 655 lookups per 1,000 cycles.
     - high
     - The top keeps a response queue per slice and head behind the clamps, and the workload chooses
       hosts and slices at random.
     - top bench, workload run, ``lookups_per_kcycle`` (planned)
   * - SR-6
     - Shifting a pattern with the slices powered passes zeros through ``rail_on``, which drops
       ``pwr_dir_en``. The regulator can cut VDD_DIR while the slice chains shift.
     - high
     - A gate after the register holds ``pwr_dir_en`` high while ``scan_mode`` is high.
     - scan shift simulation that checks ``pwr_dir_en`` stays high (planned)
   * - MF-1
     - A lookup that changes no word (an unchanged hit, an error NDR, a MemClnEvct or MemRdI that
       changes nothing) ends without a directory write. If only a write wakes waiters, the requests
       queued behind it for its line never replay.
     - high
     - Every retirement wakes the waiters, and an entry that writes nothing retires one cycle after
       its compare.
     - message and pipeline models (``protocol`` and ``pipeline`` pass), slice bench run in which a
       replay changes no word while a second request waits behind it (planned)
   * - MF-2
     - A request leaves S1 to queue behind an entry, and the entry's word is written while the
       request is in S2 or S3. The entry retires before the request is in the queue, so no wake-up
       reaches it and it waits forever.
     - high
     - A request enters the conflict queue at S1, in the cycle of its tracker match, and an entry
       that retires in that cycle is not matched. A replay is matched again at S1.
     - pipeline model (``pipeline_wake`` shows the fault, ``pipeline`` passes), slice bench run in
       which a request matches an entry while that entry's word leaves the write queue (planned)
   * - MF-3
     - Host 1 holds X in E, and X's word is poisoned. Host 0, which does not own X, sends MemWr. The
       write misses and is forwarded and completed, so host 1's copy is stale.
     - medium
     - None in the slice, because the owner of a poisoned line is unknown. Owning a line before
       MemWr is a host rule, and the MemWr error NDR is a best-effort check.
     - message model (``protocol_rogue_poison`` shows the case), slice bench run of a non-owner
       MemWr to a poisoned line, which expects the write forwarded (planned)
