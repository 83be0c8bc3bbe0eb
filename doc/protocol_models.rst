Protocol models
===============

The coherence protocol and the slice's lookup pipeline are model-checked before their RTL is written. There are two
Murphi models in ``model/``. ``protocol.m`` works at the level of messages between the host, one slice of the agent
and the accelerator. ``pipeline.m`` follows one slice through S0, S1 and S2 cycle by cycle, with its queues, table,
update buffer and the way macros of one set. Both are written from the rows of ``coherence_table`` (message, filter
result and transient state), one Murphi rule per row, and the rule names carry the row (``req | read miss | set full,
victim``). The table-driven decode follows the reference paper on the cache-coherent fabric (A Reconfigurable
Computing System Based on a Cache-Coherent Fabric, section III, QPI link and protocol layers), where the coherence
behaviour is one case table in the RTL.

The models use the smallest sizes at which requests collide. Every counterexample that the plan produced is listed
below with the decision that was taken and the testbench case that must cover it.

Running the models
------------------

``make -C model`` (target ``model``) generates each checker with Debian's ``rumur``, compiles it with
``-O2 -mcx16``, runs it on 4 threads and fails when a checker reports an error or runs past 300 s. Generated code,
binaries and logs go to ``build/model/``. Idle fields (free entries, empty queue places, the tag of an invalid way)
are undefined with ``undefine``, so that they do not multiply the states.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - run time (4 threads)
   * - ``protocol.m``
     - 2 lines in one set, 1 way, 2 request, 2 snoop and 1 victim entries, 2 accelerator tags
     - 9,281,352
     - 142 s
   * - ``pipeline.m``
     - 3 lines in one set, 2 ways, 2 request, 1 snoop and 1 victim entries, 4-entry update buffer
     - 4,350,886
     - 68 s

Both runs end with ``No error found``. Generating and compiling the two checkers adds about 40 s.

Checks
------

Both models check the same four properties.

* Ownership. In the protocol model, never the accelerator in E or M while the host's own cache holds the line,
  and never the host in M while the accelerator holds it. In the pipeline model, a snoop answer that says invalid
  (RspIHitI, RspIHitSE, RspIFwdM) is only sent when the accelerator holds nothing and has no fill on its way, and
  RspSHitSE only when it holds S at most.
* Data. The protocol model carries a two-valued datum per line. Every valid copy (the accelerator's, the host's) must
  equal the last value written, and every read by the host after a snoop must see it. The pipeline model checks the
  filter against what the accelerator holds: a line that the accelerator holds (counting a fill already sent on
  ``acc_rsp``) is in the filter with at least that state, no line is in two ways, and when everything is quiet the
  filter and the accelerator agree exactly. It also keeps a copy of the filter updated in S2 order and checks that S2
  sees exactly that copy, after the way data, the update buffer and the table have been applied.
* Order. A snoop response for a line never leaves while the line has a writeback whose data has not left
  (DirtyEvict or victim).
* Deadlock. A rule ``drain`` may fire at any time and stops the host and the accelerator from starting anything
  new. From then on every state must either reach the quiet state (nothing in flight, every entry free) or have an
  enabled rule, which rumur checks with ``--deadlock-detection stuck``. Every agent rule consumes a message or
  moves an entry on, so a drained run cannot cycle. We used this instead of rumur's liveness property, whose proof
  after the search did not finish on the protocol model.

A message that a state does not expect stops the check with an error (``GO not expected``, ``request does not
match the filter``).

Message model
-------------

One host, one slice and the accelerator. The host is the home of both lines with memory and its own cache. It
snoops the agent before its cache reads (SnpData) or writes (SnpInv) a line, handles one transaction per line at a
time, answers CleanEvict and DirtyEvict at once (GO-I, GO-WritePull) even while its snoop on the line is
outstanding, and grants reads with GO-S or GO-E (RdShared) or GO-E or GO-M (RdOwn, RdOwnNoData). GO-M hands over the
only valid copy, so the host's memory is unknown until the line comes back.

Host-to-device snoops and GOs share one ordered pool per slice, from which a GO may leave ahead of an older snoop
but a snoop never ahead of an older GO. Data lines have their own pool and are not ordered against snoops.
Device-to-host messages wait in one queue per channel and reach the host in the order in which they leave in a
flit. The slice reports ``dsent`` when a writeback line leaves.

The accelerator follows the rules of the interface document: one request per line, at most two outstanding
(including an XlateDrop), answers to every snoop without waiting, ``acc_rsp`` applied before a later ``acc_snp``, and
snoops to a line being evicted answered with RspIFwdM (dirty) or RspI (clean).

The model leaves out the following.

* Data lines of ``acc_wdata`` travel with their header (DirtyEvict on ``acc_req``, FwdM on ``acc_snprsp``), and the
  line of a FwdM snoop response travels with the response. The data channel always drains, so this changes no order
  that matters.
* SnpCur is not sent. Every row of the table treats it exactly as SnpData.
* The ``arsp_credit`` delay. An entry is freed when the accelerator takes its response.
* The rotating victim pointer. Any way that no live entry holds may be the victim, which covers every pointer value.
* Other slices, credits and queue depths. Queues are sized so that they never fill.

Pipeline model
--------------

One cycle is one firing of the rule ``clock``. S0 decides on the state at the start of the cycle. S2 then runs
its row, the drained writes age, S1 moves to S2 with the way data read in S0, and S0 issues its pick. The host and
the accelerator act between clock edges, so every arrival time is covered.

S0 takes, in this order: nothing when the update buffer holds four pending writes (the slot drains one), a
completion (a GO or an accelerator snoop response), a parked snoop whose block has gone, a new snoop, a request.
A completion that knows its way writes the way in its own slot and cancels every older write to that way in the
buffer. A slot without a read or a write of its own drains the oldest buffered write, and a drained write stays
searchable for two cycles. S2 sees a way as the data read in S1, overridden by the update buffer and then by the
table (a way that a request holds for another line, once its victim has gone, does not hit). Only evictions queue a
filter write, and that write always frees the way.

A request that S2 cannot place (its line held by a live entry, or every way held) goes back to the front of the
request queue and waits until an entry is freed. The younger request in S1 goes back behind it and S0 issues no
request in that cycle, so the request order holds. Fill and grant sending, ``EvictDone``, ``dsent`` and the
arrival of a fill line happen beside S2.

The model leaves out the following.

* XlateDrop, RdOwnNoData and SnpCur. They are in the message model, and RdOwnNoData and SnpCur follow the rows of
  RdOwn and SnpData here.
* Data values, GO-M and the silent E-to-M write (the accelerator chooses CleanEvict or DirtyEvict from E).
* At this size S0 cannot read in every cycle for long, because two request entries and one snoop entry run out, so
  a buffered free never outlives a GO to the same way. The cancel on a completion write and the table override of a
  stale hit were never needed, and the model gives the same state count without them. The testbench case below
  covers them at full size.
* The ``arsp_credit`` delay. An entry is freed when the accelerator takes its response. With the delay the model
  had 15.2 million states and ran for 240 to 277 s, too close to the limit. The delay only lengthens the time for
  which a line stays held, and a variant with it found no error.
* Host snoops to one line at a time, one snoop queue place, and a completion queue of four.

Findings and decisions
----------------------

.. list-table::
   :header-rows: 1

   * - case (message sequence)
     - decision
     - testbench case
   * - One snoop entry is free. Snoops to lines A and B arrive one cycle apart. S0 issues both, because each sees a
       free entry, and B reaches S2 with none. S2 cannot wait. Requests fail the same way with one free request or
       victim entry.
     - S0 issues a snoop or a request only when the free entries of its class outnumber the operations of that
       class in S1 and S2. A request counts against the victim entries too.
     - Snoop entries busy but one, two hitting snoops back to back. Request entries busy but one, two requests to
       the slice back to back, and the same with the victim entries.
   * - The request queue is as deep as its credits and shallower than the requests that can be outstanding. The
       accelerator holds A and sends CleanEvict A while the host's SnpInv A is at the accelerator. S0 issues the
       CleanEvict and its place is refilled by RdShared B. CleanEvict A finds A held by the snoop entry in S2 and
       is sent back to a full queue. A line still held by its own entry while its ``arsp_credit`` is on the way
       does the same.
     - A request keeps its request-queue place, and its credit is returned, only when S2 places it in the table.
     - Request queue full behind an eviction that meets a hitting host snoop, and behind an eviction that follows
       its own line's fill within a few cycles.
   * - The accelerator holds A in S and sends RdOwnNoData A. The host serves its own write first: SnpInv A reaches
       the slice before the GO, the filter hit sends SnpInv on ``acc_snp``, the answer RspI gives RspIHitSE and the
       way goes to I. The host writes A and then answers GO-E without data. GrantE goes to an accelerator that no
       longer holds the line.
     - After RdOwnNoData the accelerator holds no valid data until it has written the line whole, and never reads
       it before then. The interface gains this rule.
     - RdOwnNoData with a host SnpInv to the line ordered before its GO, then a host read of the line after the
       accelerator's write.
   * - RdOwn A is answered GO-M with the host's only copy. The accelerator takes FillM, does not write, and sends
       CleanEvict A as unmodified. The filter holds A in M, and freeing the way would lose the line.
     - A line filled with FillM or granted GrantM counts as modified and is evicted with DirtyEvict. CleanEvict
       against a way in M is a fault of the accelerator. The agent frees the way and sends CleanEvict, and the
       testbench flags it.
     - RdOwn answered GO-M, no write, eviction, then a host read: the bench expects DirtyEvict with the line.
   * - The host sends GO-E and the line for RdOwn A, then SnpInv A. The snoop pool keeps the snoop behind the GO but
       the line waits in the data pool, so the slice applies the GO and sees the snoop before the fill exists.
     - Correct as planned: the snoop parks on the read entry and replays after the accelerator takes the fill.
       The interface said that a snoop never overtakes an earlier data line, which the partition rules do not give.
       It now says that a snoop never overtakes an earlier GO, and that one that passes the line of a granted read
       waits in the slice for the fill.
     - GO and snoop to one line with the data line held back in the data pool.
   * - An eviction of A frees way 0 in S2. The write drains in the S0 slot of cycle t, while a snoop to A read the
       way in cycle t-1. Without the searchable copy, S2 sees A still valid in way 0 at cycle t+1 and snoops the
       accelerator (or picks way 0 as a victim) for a line that is gone.
     - A drained write stays searchable for two cycles as planned. The model passes with one and fails with none.
     - Eviction followed by snoops to the evicted line and reads to its set, one per cycle for eight cycles.
   * - A request takes way 1 as a victim, and a snoop to the victim line reaches S2 before the victim is answered.
     - A way that a request holds while it waits for its victim still holds the victim line. The table override of
       a stale hit applies only after the victim is answered.
     - Victim back-invalidation with a host snoop to the victim line one cycle after the request.
   * - Not seen at this size: an eviction's buffered free outlives a GO that writes the same way.
     - The completion cancels the older write, and the table override keeps a snoop that read the way before the
       GO from hitting the old line.
     - CleanEvict A, then RdShared B into the same way under a snoop to another line in every cycle, GO for B, then
       a snoop to A.

Every testbench case in the table is in the bench's ``+test=races`` run, with the entry checks also under
back-pressure in ``+test=limits``.

Decisions that the models fix without a counterexample:

* A read that takes a victim goes to the host only when the victim's back-invalidation is answered. Until then its
  way still holds the victim line.
* A sent-back request takes the younger request in S1 back behind it and stops S0 for that cycle, so an XlateDrop
  can never pass a request that was accepted before it and still waits for a way.
* The rows ``RdShared`` with a filter hit, a read with the filter in E or M, and ``DirtyEvict`` with the filter in S
  are never reached while the accelerator keeps its rules. The table still carries them: the first two are faults
  of the accelerator, and the third is answered as a CleanEvict, as the interface states.
