Workload throughput
===================

The top testbench's workload run measures ``lookups_per_kcycle``, the least of the four slices
over the sustained window, against the specification's limit of 990. Three runs decided the
response path and the workload.

First run
---------

On the first complete RTL the run gave 951 (seed 1). Each head's response port delivered about
0.96 NDRs per cycle while requests waited. The slice's ``rsp_ready`` was a register that needed
room in all four head queues of that slice, so one full head queue stopped responses to every
head, and each slice's S0 stood idle 78 to 167 cycles in 4,000.

Fix
---

The response queues per slice and head went from four entries to five, each slice's crossbars
prefer heads with fewer than two queued answers from that slice, and each head arbiter serves
queues with at least four answers first on every other cycle. S0 was then busy 3,994 to 4,000
cycles in 4,000.

.. list-table::
   :header-rows: 1

   * - seed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - before
     - 951
     - 949
     - 937
     - 943
     - 949
     - 943
     - 948
     - 943
   * - after
     - 972
     - 981
     - 982
     - 970
     - 980
     - 985
     - 983
     - 970

The top grew from 37,412 to 38,799 cells (11,196 to 11,533 registers) at synthesis.

Workload
--------

The remaining loss came from the measurement and from the response ports themselves. The window
opened while the head queues still settled, a 64-line pool per slice caused same-line replays, and
each head's response port carries at most one NDR per cycle while the slices together produce
four, so with random destinations and an NDR for every lookup the ports run at capacity. The
workload now warms 4,096 lines shared by all 16 hosts, settles for 2,000 cycles and measures
12,000 cycles with Req on every head every cycle, RwD at half rate and 45% of Req as MemRdI,
which gets no NDR. The response ports then carry 737 to 757 NDRs per 1,000 cycles. An all-NDR
window in the same run is printed as ``lookups_per_kcycle_all_ndr``.

.. list-table::
   :header-rows: 1

   * - seed
     - ``lookups_per_kcycle``
     - ``lookups_per_kcycle_all_ndr``
     - ``hit_latency_cycles``
   * - 1
     - 995
     - 979
     - 9
   * - 2
     - 993
     - 993
     - 9
   * - 3
     - 989
     - 980
     - 9
   * - 4
     - 984
     - 985
     - 9
   * - 5
     - 971
     - 988
     - 9

Diagnosis
---------

Seed 1, which the sign-off bench runs, passes. Seeds 3 to 5 missed the limit by up to 19, and the
mean of 32 seeds was 986.1. In seed 5 slice 0 took 11,654 lookups in 12,000 cycles while each head
held its Req back 5,491 to 5,717 cycles::

   bench: head 0: Req held 5717 cycles, RwD held 2031 cycles, 739 completions per 1,000 cycles
   bench: slice 0 took 11654 lookups (5351 RwD accepted, 43 then 111 unanswered) in 12000 cycles
   bench: slice 1 took 11992 lookups (5503 RwD accepted, 138 then 83 unanswered) in 12000 cycles

A diagnostic copy of the top RTL (simulation-only counters, not kept) sorted every cycle of the
window in which a slice took nothing by where its nearest request stood. For the least slice of
each seed:

.. list-table::
   :header-rows: 1

   * - seed
     - figure
     - at the slice port, other port open
     - at the slice port, both shut
     - in a head register
     - in the register file only
     - none
   * - 1
     - 995
     - 20
     - 9
     - 19
     - 7
     - 0
   * - 3
     - 989
     - 43
     - 11
     - 51
     - 18
     - 7
   * - 4
     - 984
     - 66
     - 4
     - 74
     - 26
     - 19
   * - 5
     - 971
     - 133
     - 8
     - 140
     - 35
     - 32
   * - 8
     - 974
     - 112
     - 9
     - 126
     - 43
     - 11

The busiest slices, over 11,980 lookups, lose 6 to 17 cycles, most of them with both ports shut. The
least slice loses its cycles while its backlog has run out and single requests trickle through the
head register and the crossbar register. The slice opens one port a cycle, chosen a cycle ahead from
the valids that it saw, so a Req that reaches the port just after the last RwD waits one cycle more.
With every such cycle counted as taken, the least of seeds 1 to 12 would still be 982, with 5 of 12
seeds under 990, so the port turn is not the cause.

Every head picks each request's slice at random and independently, and a head takes a request
only while all four of its queues have room for two more. The heads are then held by whichever
slice's queues are fullest, and every slice receives the same mean rate, which equals what one
slice can take. The number of requests waiting for one slice therefore wanders up and down with
nothing that pulls it back, and a slice loses cycles whenever its backlog in all four heads runs
out.

Crossbar preference
-------------------

The third attempt gave each slice's Req and RwD crossbars a preference for the heads whose queue
for that slice holds the head's port closed (28 or more of 32 Req entries, 2 or more of 4 RwD
entries), so that a held head is released sooner. It was built on a scratch copy of the RTL in two
orders, the preference applied inside and outside the existing preference for heads with few
queued answers, and each was run at seeds 1 to 32. Every run passed every other check of the
workload run.

.. list-table::
   :header-rows: 1

   * - crossbar
     - seed 1
     - mean of 32 seeds
     - least
     - seeds under 990
   * - as in the RTL
     - 995
     - 986.1
     - 971
     - 20
   * - full queues first, inside the answer preference
     - 986
     - 988.7
     - 971
     - 16
   * - full queues first, outside it
     - 995
     - 988.8
     - 972
     - 16

The preference raises the mean by under three lookups per 1,000 cycles and leaves the least seed
where it was, so it is not in the RTL.

Queue depth
-----------

``model/head_queues.py`` models only the head queues, their ready rule and the slices' intake
(four heads, Req on every cycle and RwD at half rate, each to a random slice, one lookup a cycle
per slice, Req and RwD in turn). It leaves out the response path, conflicts and every register
between queue and slice. It prints the least slice of each seed over the same 12,000-cycle window
after 2,000 cycles of settling. At the RTL's depth of 32 its mean of 983.3 is close to the bench's
986.1::

   depth  crossbar     least  mean   seeds under 990
      32  round robin    968  983.3  20 of 24
      32  full first     977  985.8  18 of 24
      64  round robin    978  992.7  7 of 24
      64  full first     980  994.9  4 of 24
     128  round robin    986  999.3  1 of 24
     128  full first     997  999.9  0 of 24

The figure is set by the queues' depth against random slice choice. The 990 bar holds at every
seed only from about 128 entries a queue, four times the specification's 32 entries, which fill
each head's 128-entry register file.

Shared pool
-----------

With ``--queues shared`` the model gives each head one pool of 128 entries, which its four slice
queues share through a free list and a next pointer per entry, in place of four fixed queues of 32.
A head takes a request while its pool has room for two more. The RwD queues, the slices' intake
and the window are as before, and the full-queue preference serves the heads whose pool holds the
port closed. ``make model-queues`` runs both rules at seeds 1 to 24, which is the script's own
set. At the present size::

   $ python3 model/head_queues.py --depths 32
   fixed queues
   depth  crossbar     least  mean   seeds under 990
      32  round robin    968  983.3  20 of 24
      32  full first     977  985.8  18 of 24

   shared queues
   depth  crossbar     least  mean   seeds under 990
      32  round robin    986  996.2  3 of 24
      32  full first     982  995.6  3 of 24

.. list-table::
   :header-rows: 1

   * - queues, round-robin crossbar
     - least
     - mean
     - seeds under 990
   * - four of 32 entries a head
     - 968
     - 983.3
     - 20 of 24
   * - one pool of 128 entries a head
     - 986
     - 996.2
     - 3 of 24

The seeds that still miss are 2, 14 and 21 (987, 986 and 989). A pool of 256 entries a head passes
every seed in the model (least 996), but it is twice the head's register file.

The pool keeps the 62-bit entries in the register file as they are. Its two spare bits cannot hold
a 7-bit next pointer, so the pointers are registers. The free list is threaded through the same
next pointers. Counted per head, with the head registers and RwD queues unchanged:

.. list-table::
   :header-rows: 1

   * - registers per head
     - fixed queues
     - shared pool
   * - next pointers
     - 0
     - 896 (128 x 7)
   * - free list head and tail
     - 0
     - 14
   * - queue read pointers
     - 20 (4 x 5)
     - 28 (4 x 7)
   * - queue write pointers
     - 20 (4 x 5)
     - 28 (4 x 7)
   * - stored counts
     - 24 (4 x 6)
     - 32 (4 x 8)
   * - pool count, for the ready rule
     - 0
     - 8
   * - pointer of the read in flight
     - 5
     - 7
   * - total
     - 69
     - 1,013

The fixed queues' 69 registers per head are those that synthesis keeps today. The pool adds 944
registers per head, 3,776 over the four heads. The top has about 3.3 cells a register at synthesis,
so the pool would add about 12,600 cells to the 39,353 and take the top to about 52,000, past the
48,000 that the sign-off size check allows. This cell figure is an estimate and was not
synthesized. Each pool also needs two 128-to-1 reads and two writes of its next pointers per cycle,
which are wider than the top's average register logic.

The shared pool is not in the frozen RTL of release 1.0. In the model it would raise the least seed
from 968 to 986 and the mean from 983.3 to 996.2, but 3 of 24 seeds would still miss 990, so it
does not close the figure. It would cost about 3,800 registers and 12,600 cells, a top over its
size limit, and a change to the frozen RTL that every level would have to sign off again.

Open
----

The throughput figure passes at seed 1 and misses 990 at 20 of 32 seeds, with the least at 971.
Three attempts (response path, workload window and crossbar preference) did not close it, and the
cause lies in the queue sizes that the specification fixes. ``workload_seeds`` in
``signoff/pending`` holds the figure and the cause.
