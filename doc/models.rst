Protocol models
===============

The channel's ordering and hazard rules, and the release of write-buffer lines, are checked in
two Murphi models in model/murphi/. The message model follows the messages between the two AXI
ports, the top and one channel, with any delay on every path. The pipeline model follows the
channel's intake, search, issue and release logic one clk_mc cycle at a time. Both run in Rumur,
which turns a model into a C program that visits every reachable state.

Both models check four kinds of property:

* Ownership. No copy or fetch reads a write-buffer line after its release, and a line is not
  taken again while a queued write, a copy or a fetch still names it. In the message model a
  reorder-buffer slot must also be filled exactly once.
* Data. Every read returns the line as the channel's order defines it, that is, the bytes of the
  latest write ordered before the read, over the bytes of older ones.
* Order. WRs to one line reach the DRAM in arrival order. In the message model reads of one ID
  must also return in AR order.
* Progress. From every reachable state, a state can be reached in which every read has
  returned. Without a read stream (below), a state must also be reachable in which every request
  has completed, and in the pipeline model every credit has come back.

Progress is a property of the form "from every state, some path leads to completion". It finds a
request that can never complete, but not a scheduler that could serve a request and keeps
choosing something else. We check starvation under a read stream by a start choice in which a
read of another line can always issue, as a stream of row hits would allow. Writes then drain
only through the watermark and the due rules. The age cap is not modelled, so a request that
only the age cap would free counts as stuck. This is deliberate, since the cap can be as long
as 4,080 cycles.

Every model also holds cover statements for the races that it must reach, such as a copy
granted in the cycle that its write leaves the search. A run fails if any cover is never hit.

Message model
-------------

The message model (model/murphi/messages.m) has these parts:

* Two AXI ports with one ID each. A write takes any free line of the bank, fills it and sends
  its request. A read takes a free slot, joins its port's list of slots in AR order, and sends
  its request. The top sends a request only with a queue credit, so intake never stalls.
* The top's write-buffer bank, which frees a line only on a release, and its reorder-buffer bank,
  which returns a slot's data when the slot heads its ID's list.
* One channel with a read queue and a write queue, the intake search, the drain state and the
  scheduler's rules, and the DRAM, which carries out RD and WR commands in issue order.
* Ordered paths for requests (``req_``), for copies and releases (``fwd_``) and for fetches
  (``fetch_`` with the data return on ``wdat_``). Each path is a FIFO, and any step of any
  path may be taken at any time.
* The bank's other channel, which may take any free line at any time, write other data into
  it, and free it again.

A line holds two byte groups. A full write writes both and a partial write only the first, and
the DRAM's WR writes only the bytes that the write enables. Each write gets the next version
number as its data, so a read that returns a stale or foreign byte group is caught. A write
leaves the search as a step of its own after its WR, so the model allows any delay between the
two. A WR's DRAM write waits for its data, which stands for the rule that ``TPHY_WRLAT``
covers the fetch.

==================================== =======================================================
item                                 size
==================================== =======================================================
line addresses                       1
write-buffer lines                   2
reorder-buffer slots                 2
AXI ports                            2, one ID each
read queue, write queue              2 entries each
requests in one run                  3 writes and 3 reads
request path, fetch path             2 messages each
forward path                         4 messages, one copy per slot and one release per line
DRAM commands in flight              2
watermarks                           high 2 or never reached, low 1, chosen at start
read stream                          on or off, chosen at start
==================================== =======================================================

Lines, slots and ports are scalarsets, so states that differ only by a renaming of them are
stored once.

Pipeline model
--------------

The pipeline model (model/murphi/pipeline.m) has one rule, the clock. In each cycle the top may
send one request (a read, a full write or a partial write) if it holds a credit for it, and the
scheduler may issue one RD or WR that the rules allow, or nothing. Everything else follows
from the registers as they stand at the start of the cycle, as in the RTL. The cycles of a read
that hits a full-line write are those of the copy budget in the specification:

===== =============================================================================
cycle model
===== =============================================================================
1     top sends the request and takes a credit (a write's line is taken and filled)
2     request on the spine
3     intake register, search of both queues, scheduler pick
4     copy in the ``fwd_`` register
5     write-buffer bank read, unless a fetch holds the bank in this cycle
===== =============================================================================

A WR issued in cycle *n* sends its fetch on ``fetch_`` in *n* + 1, the bank is read in *n* + 2
and the data reaches the partition in *n* + 3, where the release is offered to ``fwd_``. This
is the fastest fetch that the specification allows (``TPHY_WRLAT`` of 8, where the fetch delay is
zero). A release waits in a queue of two while copies take ``fwd_``. At the top, copies and
releases wait in a FIFO of three, a copy at its head waits while a fetch reads the bank, and a
release behind it keeps its place. Credits return through two registers (the partition's port
and the spine) to the top's counters.

The queues, line addresses, request budget and read stream are those of the message model. The
watermark pairs (high, low) are (1, 0), (2, 0), (2, 1), (3, 0) and (3, 1), where 3 is never
reached, chosen at start. The DRAM takes a WR's data at issue, which is command order, and the
ownership check at the fetch's bank read confirms that the line still held that data.

The point at which a write leaves the search is a setting. The design takes the cycle of its WR
issue, and the model is also run with the write kept in the search until its data returns.

Results
-------

============================================ ============ ========
run                                          states       seconds
============================================ ============ ========
messages                                     1,921,352    47
pipeline                                     308,925      10
pipeline, write leaves search at data return 285,779      9
============================================ ============ ========

No error was found, and every cover was hit. The seconds are those of the verifier on four
threads. Generating and compiling it adds about 14 seconds for the message model and 8 for the
pipeline model. The whole of ``make model``, with the 14 broken variants below, took about
9 minutes.

A message model with two line addresses had passed 25 million states after two minutes and
was stopped, so both models keep one.

Findings
--------

Each finding below is a counterexample that the model gave with one rule left out, and the rule
that was decided because of it. Findings 3 and 6 to 11 are new rules that the specification and
Interfaces must state. Each counterexample is also a directed bench case among the
model counterexample cases of the bench.

#. Release while the write can still be found (``messages-release-in-search``). A write is
   released once its data has been fetched while it is still in the search, and the line is
   taken again at once. This is finding 1 of the design review. Rule, as planned: the channel
   releases a line only after the WR has issued, the data has returned and the write has left
   the search.
#. Release on a path of its own (``messages-release-own-path``). A read is granted a copy, and
   the write's release overtakes the copy, so the copy reads a line that has been taken again.
   Rule, as planned: the release travels on ``fwd_`` with the copies, and the top acts on
   ``fwd_`` in order.
#. Writes leave the search out of order (``messages-search-exit-out-of-order``). A full write
   W1 and a partial write W2 to line A both issue their WRs, W2 leaves the search first, and a
   read of A finds W1 as the youngest write. It gets a copy of W1 and misses W2's bytes. Rule:
   writes to one line leave the search in arrival order. The design meets it in the simplest
   way. An entry leaves the search in the cycle that its WR issues, and WRs to one line already
   issue in arrival order. The line number then travels with the fetch, and the release is sent
   when the data has returned.
#. Blocked reads counted as waiting (``messages-blocked-reads-wait``). A partial write and a read
   of its line wait under the high watermark with no other traffic, and neither ever issues.
   This is finding 2 of the design review. With the due rule of finding 5 in place the model
   passes even when blocked reads count as waiting, so that rule alone keeps progress. Counting
   only reads that could issue is kept because it shortens the wait.
#. Waited-on write not due (``messages-waited-write-not-due``, ``pipeline-waited-write-not-due``).
   Under a read stream a partial write under the watermark never drains, and the read that waits
   on it never returns. Rule, as planned: a write that a queued read waits on is due at once.
#. Older write not due (``messages-older-writes-not-due``, ``pipeline-older-writes-not-due``).
   A full write W1 and a partial write W2 to line A are queued and a read of A waits on W2. W2
   is due but must follow W1, which is not due, so under a read stream neither issues. Rule: a
   write that a queued read waits on is due at once, and so is every older write to the same
   line.
#. Waited-on read in a drain (``messages-waited-read-not-due``,
   ``pipeline-waited-read-not-due``). A read of A is queued, and two writes to A then fill the
   queue to the high watermark. A drain starts, both writes wait on the read, and the drain
   holds every read back. Nothing issues without a read stream either. Rule: in a drain, a read
   that a queued write waits on is due at once.
#. Read search in the cycle of a WR (``pipeline-no-read-bypass``). A read's search in cycle *n*
   hits a partial write whose WR issues in cycle *n*. The read records a wait on an entry that
   is cleared at the end of the cycle, and no later WR clears that wait. If a later write takes
   the entry, the read waits on that younger write, which in turn waits on the read. Rule: the
   search treats a WR that issues in its own cycle as issued, and the read does not wait.
#. Write search in the cycle of a RD (``pipeline-no-write-bypass``). A write's search in cycle
   *n* finds an older read of its line whose RD issues in cycle *n*. The write waits on a
   read-queue entry that is freed, and stays blocked until some later read in that entry issues.
   Rule: the search does not wait on a read whose RD issues in its own cycle.
#. Two read credits in one cycle (``pipeline-one-bit-read-credit``). A read answered by a copy
   frees its read credit at intake in the same cycle that a RD frees a read-queue entry. A one-bit
   ``req_read_credit`` loses one of them, and the top's count never returns to the queue depth.
   Rule: no freed credit may be lost. The partition keeps a backlog count of freed read
   credits and returns one a cycle on the one-bit ``req_read_credit``, so the interface keeps
   its width.
#. Release ahead of a copy on ``fwd_`` (``pipeline-release-before-copy``). With the write kept
   in the search until its data returns, a search in that last cycle grants a copy while the
   release of the same line is offered to ``fwd_``. If the release goes first, the top frees the
   line before the copy reads it. Rule: a copy takes ``fwd_`` ahead of a release offered in the
   same cycle, and the release waits. With the design's exit at WR issue no search can find a
   write whose release is being offered, and the model passes even with the release first. The
   rule is kept, because a copy has a fixed latency anyway.

Broken variants
---------------

Each variant switches off one rule by a constant of its model, and ``make model`` requires it to
fail with the error named below. ``make model-broken-NAME`` runs one variant on its own, and is
expected to fail with a counterexample trace in build/model/NAME.log.

======================================== ============================================= ==========
variant (NAME)                           error that catches it                         states
======================================== ============================================= ==========
messages-release-in-search               line reallocated while a copy or fetch can    about 2,000
                                         read it
messages-release-own-path                line reallocated while a copy or fetch can    about 15,000
                                         read it
messages-search-exit-out-of-order        read returned other data than the latest      about 20,000
                                         write ordered before it
messages-blocked-reads-wait              progress without a read stream                1,568,254
messages-waited-write-not-due            progress of reads                             1,634,724
messages-older-writes-not-due            progress of reads                             1,830,387
messages-waited-read-not-due             progress without a read stream                1,889,398
pipeline-release-before-copy             copy or release of a line after its release   about 45,000
pipeline-no-read-bypass                  progress of reads                             373,634
pipeline-no-write-bypass                 progress and credits without a read stream    431,936
pipeline-one-bit-read-credit             progress and credits without a read stream    336,490
pipeline-waited-write-not-due            progress of reads                             264,375
pipeline-older-writes-not-due            progress of reads                             299,943
pipeline-waited-read-not-due             progress and credits without a read stream    290,462
======================================== ============================================= ==========

A variant that fails on a safety property stops at the first error, so its count is small and
changes from run to run with the order in which the threads find states. One that fails on
progress explores every state first, and its count is exact.

What the models leave out
-------------------------

* One line address. Other lines appear only through the shared queues, lines, slots and
  credits, and through the read stream.
* DRAM timing, rows, banks and bank groups, refresh, tFAW, row-hit protection and the age cap.
  The scheduler may issue any command that the hazard and drain rules allow, or nothing. The
  drain start on a full bank-group share is covered only in that the whole modelled queue is one
  share (high watermark 2). Column commands may issue in consecutive cycles, and the four-cycle
  spacing would only remove behaviour.
* Fairness. Progress is checked as reachability, plus the read stream.
* AXI bursts, visits and strobes beyond two byte groups, B responses and their order, the table
  of 32 IDs, the priority of port 0 in a shared cycle, and backpressure at the ports. That a B
  follows the write's entry into the channel is not checked.
* The reorder-buffer macros and their holding registers, the R return path and ``rdat_``.
* The write-data FIFO, its depth, and fetch delays longer than the fastest. A longer delay only
  moves the release later.
* Resets of either clock domain.
* The pipeline model has no reorder buffer, so per-ID order is checked in the message model
  only. The message model has no cycles, so the same-cycle cases are checked in the pipeline
  model only.

Running the models
------------------

``make model`` checks both models and then every broken variant. It runs outside CI and needs
Rumur (Debian package ``rumur``) and a C compiler. Each run writes its model with the settings
applied, the generated C, the verifier and its log to build/model/. A run that exceeds five
minutes fails, as does a missing tool or a log without a verdict. ``MODEL_THREADS`` (4 by
default) sets the verifier's threads. The variants run one after another.
