Wolin-MXB protocol models
=========================

The request protocol and the allocator pipeline of Wolin-MXB are checked by
two Murphi models, which rumur explores exhaustively. The message model
(``model/murphi/mxb_messages.m``) follows each request from its port through
the request buffer, a channel credit and the controller, and back through the
reorder buffer, one message per rule. The pipeline model
(``model/murphi/mxb_allocator.m``) follows the allocator and one channel pair
cycle by cycle, one rule firing per ``xbar_clk`` cycle, with the registers and
the stalls of the Wolin-MXB specification, section Allocator. Both models are
at the smallest size at which requests collide. Fields that hold nothing are
undefined, so that an idle entry has one state only.

``make model`` runs both outside CI (``model/murphi/murphi.mk``). Each run
copies a model, changes the constants that the run names, generates a checker
with rumur and compiles it with ``cc -O2 -mcx16 -std=c11 -pthread``. A run
passes when the checker finds no error, or when it finds exactly the error
that the run expects. A time-out after 300 s, a constant that is not declared
exactly once, a model that rumur rejects and any other result all fail the
target. The runs that must find an error use one thread, so that their traces
repeat, and the others use four.

Message model
-------------

A port accepts a read header when a tag and one buffer entry are free, and a
write header when a tag and five entries are free. A write's four data beats
follow on the same port, and no header comes between them. Tags are taken from
the port's ring in acceptance order. Buffer entries are a scalarset, so states
that differ only in which entry holds a beat are merged. The header joins the
VOQ of the channel that the applied configuration gives for its address.

The crossbar side sends a VOQ head, or the next data beat of the write that
holds the channel, whenever the channel has a credit. The choice between ports
is free, because fairness is checked in the pipeline model. A write header
locks its channel and its port until its fourth data beat is sent. The
controller takes beats in order. It performs a read at its header and a write
at its last data beat on a memory that records the last writer of each
address. It returns a credit at any time after it has taken a beat, and it
returns the response beats of performed requests in any order, the two beats of
a read included. The reorder buffer records beats by tag. The drain passes the
head tag's beats to the port in beat order and frees the tag after the last
one. A configuration change can be requested whenever none is pending. While
it is pending no header is accepted, and it applies once no write is part way
in and every tag of every port is free.

.. list-table:: Message model checks
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check
   * - Tag ownership
     - A tag is owned exactly while it lies between the port's head tag and
       the head plus the number outstanding. Assigning an owned tag is an
       error.
   * - Entry ownership
     - Entries owned, the free count and the data beats still due add up to
       the buffer size. Every owned entry belongs to a live tag. A beat that
       finds no free entry, and a beat sent from other than exactly one
       owning entry, are errors.
   * - VOQ contents
     - A queued tag is in the VOQ of its own channel and in no other.
   * - Configuration
     - Every live tag's channel is the one that the applied configuration
       gives for its address.
   * - Credits
     - Credits held and credits owed add up to the allowance. A beat sent
       without a credit, and a credit beyond the allowance, are errors.
   * - Unexpected messages
     - At the controller: a header inside a write, a header for a tag still
       outstanding, and a data beat outside a write, out of order or from
       another request. At the reorder buffer: a response for a tag or beat
       that is not expected. At the port: a response out of request order.
   * - Order
     - A header that reaches the controller while an older request of its
       port to the same address has not is an error.
   * - Data
     - A read performed while an older write of its port to the same address
       is not, and a write performed while an older request of its port to
       the same address is not, are errors. The read data that reaches the
       port must be the memory contents at the read's perform.
   * - Deadlock
     - Every state has a rule that can fire (rumur's stuck detection).
   * - Progress
     - In the progress run only: from every state a state can be reached with
       no change pending, no tag owned and no write part way in.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Setting
     - ``messages``
     - ``messages-progress``
   * - Ports, channels
     - 2, 2
     - 2, 2
   * - Addresses
     - 1
     - 1
   * - Tags (port 0, port 1)
     - 2, 1
     - 2, 1
   * - Buffer entries per port
     - 6
     - 4
   * - Data beats per write
     - 4
     - 2
   * - Credit allowance per channel
     - 1
     - 1
   * - Configurations
     - 2
     - 2

The model leaves out the following, which the pipeline model or the bench
covers.

- The channel queue and the space count. A beat goes straight to its
  controller on a credit.
- The response side inside the block. A response beat goes from the
  controller straight into the reorder buffer, without the channel ingress, the
  lanes and bank conflicts, and ``port_rsp_ready`` is modelled only as a drain
  that does not fire.
- A second address. The model's one address moves to the other channel with
  each change, so the requests of one port meet on one channel under one
  configuration and never use two channels at once. The pipeline model has
  port 0 using both channels.
- More than one outstanding request on port 1.
- Progress with four data beats. With four beats the progress run took more
  than 300 s, so progress is checked with two.
- The ring handshake and the three-cycle header block. A change applies in
  one step once its conditions hold.
- Data contents and byte masks. The memory records only the last writer.
- Resets.

Refusing new headers during a pending change is needed by none of these
checks. With headers accepted during the change the model stays free of errors
and the change can still apply, so the model does not show that a change
completes under steady traffic. The bench's configuration change runs cover
that.

Pipeline model
--------------

Each firing of the rule is one cycle. Its inputs are the L2 beat of each port
(none, a read or write header for a channel, or the next data beat of the
open write) and a credit pulse from each controller that owes one. A beat is
linked into the request buffer at the edge where it is written, and the VOQ
summaries show it in the next cycle, as in the Wolin-MXB specification,
section Request path. The match of cycle ``g-1`` loads the issue register for
cycle ``g``. The VOQ head pops at edge ``g+1``, the beat passes the read
address and read data stages, is written into the channel queue at edge
``g+3`` and loaded into the output register (``chan_req_valid``) at edge
``g+4`` when the pair's credit count is not zero.

.. list-table:: Modelled registers
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Registers
   * - Port region
     - VOQ summaries (head valid, write, complete), ``open_write_beats``, read
       address and read data stages
   * - Allocator
     - Issue register of each port (channel, beat), grant and accept pointers,
       space count of each channel, write lock of each port (channel, next
       beat, complete latch)
   * - Channel pair
     - Channel queue of ``DEPTH`` entries, output register, credit counter,
       credit pulse register, regional gate
   * - Controller
     - Credits owed, the write being received

The pair's flops change only in cycles in which its gate enable is high. The
enable is the OR of a non-empty queue, an output valid, a registered credit
pulse, an issue to either channel at delay 0, 1 or 2, and a raw credit pulse.
The model has the two channels of one pair.

.. list-table:: Pipeline model checks
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check
   * - Queue
     - A beat written into a channel queue that holds ``DEPTH`` beats is an
       error, also when the queue pops at the same edge, as the queue's RTL
       assertion has it.
   * - Write beats
     - At the controller the beats of a write follow their header in order,
       with no beat of another request between them.
   * - Space count
     - Each count equals ``DEPTH`` plus the credit pulses seen at the pins up
       to two cycles before, less the beats issued. A count outside 0 to
       ``DEPTH`` plus the allowance is an error.
   * - Credits
     - Credits owed, the pair's credit count and a valid output register add
       up to the allowance. A beat that reaches a controller without a credit,
       and a credit count above the allowance, are errors.
   * - Write lock
     - A data beat issued before it is linked is an error. The lock's view
       (complete latch or ``open_write_beats``) never falls behind the beats
       linked.
   * - Stale summary
     - A grant to a VOQ whose head is still issuing, an issue from an empty
       VOQ and two beats to one channel in a cycle are errors.
   * - Gate
     - A beat or a credit pulse that reaches the pair while its gate is closed
       is an error.
   * - Bounded wait
     - While a header waits at the head of its VOQ with its port and the
       channel unlocked, the channel sends at most one header of another port.
   * - Deadlock
     - No state has only transitions that lead back to itself (rumur's
       stuttering detection). The inputs can always change an idle state, so
       only a stuck pipeline trips it.
   * - Progress
     - In the progress run only: from every state a state with no write lock
       held can be reached.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Setting
     - ``allocator``
     - ``allocator-progress``
   * - Ports, channels
     - 2, 2
     - 2, 2
   * - ``DEPTH``
     - 2
     - 2
   * - Credit allowance per channel
     - 1
     - 1
   * - Headers in the buffer (port 0, port 1)
     - 2, 1
     - 2, 1
   * - Data beats per write
     - 4
     - 2
   * - Traffic
     - Port 1 to channel 0 only, channel 1 reads of port 0 only
     - as ``allocator``

The model leaves out the following.

- The ingress register and the transport stage. The L2 beats are linked
  directly, so their timing is as free as the link's, and only the fixed
  two-cycle offset from the pins is lost.
- ``port_req_ready``, tags and buffer entries (covered by the message model),
  the response side and the port regions' clock gates.
- Writes to channel 1, port 1's requests to channel 1 and a second header of
  port 1. The ports meet on channel 0, and port 0 alone chooses between two
  grants.
- More than two ports. The bound of one header of another port per wait
  holds for two ports. With eight ports the round-robin should allow up to
  seven, which no model checks.
- Progress with four data beats, and the stronger property that the whole
  pipeline can drain. Both took more than 300 s, the second even with two data
  beats. Progress is checked on the write locks with two data beats.
- Depths above 3. ``DEPTH`` 3 passes in a single run outside ``make model``
  (5,683,330 states, 190 s, ``run_model.sh`` with ``DEPTH=3``), which is too
  close to the limit for every run.

Runs
----

The figures below are from one ``make model`` run of the models in this tree,
on commit 4b7f6ae, on the 15-core build machine. Rumur's own time is given.
The whole target took 7 min 23 s.

.. list-table:: make model
   :header-rows: 1
   :widths: 22 30 18 14 16

   * - Run
     - Constants changed
     - Expected
     - States
     - Result
   * - ``messages``
     - none
     - no error
     - 3,158,944
     - pass, 57 s
   * - ``messages-progress``
     - ``WRITE_BEATS=2 ENTRIES=4 CHECK_PROGRESS=true``
     - no error
     - 979,968
     - pass, 51 s
   * - ``messages-old-change``
     - ``WRITE_BEATS=2 ENTRIES=4 OLD_CHANGE_RULE=true``
     - deadlock
     - 1,383
     - pass, finding 3
   * - ``allocator``
     - none
     - no error
     - 2,667,958
     - pass, 87 s
   * - ``allocator-progress``
     - ``WRITE_BEATS=2 CHECK_PROGRESS=true``
     - no error
     - 1,256,982
     - pass, 149 s
   * - ``allocator-old-write``
     - ``OLD_WRITE_RULE=true WAIT_BOUND=3``
     - bounded wait fails
     - 651,493
     - pass, finding 1
   * - ``allocator-old-enable``
     - ``OLD_PAIR_ENABLE=true``
     - space count out of range
     - 756
     - pass, finding 2
   * - ``allocator-depth1``
     - ``DEPTH=1``
     - full queue written
     - 35,346
     - pass, finding 4

Checks seen to fail
-------------------

Besides the runs above, each check below was seen to fail once on a copy of a
model altered by hand. The copies are not kept. The message model copies use
two data beats and four entries.

.. list-table:: Altered models
   :header-rows: 1
   :widths: 40 45 15

   * - Alteration
     - Result
     - States
   * - A write header reserves one entry
     - Entries conserved fails
     - 3
   * - A change applies with tags still owned
     - One configuration in flight fails
     - 91
   * - The drain takes the newest tag
     - Response out of request order
     - 288
   * - A header is sent without a credit
     - Beat sent to a channel without a credit
     - 12
   * - Headers are accepted while a change is pending
     - No error (see Message model)
     - 979,968
   * - The issue mask is removed
     - Header issued from an empty queue
     - 1,243
   * - The complete latch of the write lock is removed
     - The write lock sees every linked beat fails (finding 5)
     - 5,951
   * - ``WAIT_BOUND`` is 0
     - Bounded wait fails, so one is the exact bound
     - 276

Decisions
---------

Where the specification was silent, the models take these choices.

1. A channel queue is full when it holds ``DEPTH`` beats, even in a cycle in
   which it also pops, as its RTL assertion has it.
2. A controller performs the requests of its channel in arrival order, a read
   at its header and a write at its fourth data beat. The data outcome of the
   Wolin-MXB interface, section Where requests meet, rests on this.
3. A controller may return response beats, the two beats of a read included,
   in any order, and a credit at any time after it has taken a beat. After
   reset it owes its whole allowance and the block holds none.
4. The drain waits for beat 0 of the head tag, then for beat 1, and frees the
   tag after its last beat has left the port.
5. A data beat takes its buffer entry when it arrives. The header reserves the
   entries by count, and an entry is free again when its beat is sent.
6. The lock's complete latch is set at the grant from the VOQ's complete
   summary and in every locked cycle in which ``open_write_beats`` reads 4.
7. The issue mask also covers a data beat's issue, which changes nothing
   because a locked port takes no part in the match.
8. A space count is compared in the cycle as it stands, without the credit
   pulse of the same cycle.
9. The L2 may leave any gap between the data beats of a write, and may send a
   new header in the cycle after a write's fourth data beat.
10. A change request that comes while a change is pending has no further
    effect.
11. A header of another port passes over a waiting header only when the
    waiting header's port and the channel are both unlocked, since a locked
    port or channel is serving a write.
12. The reduced sizes and traffic of the tables above.

Findings
--------

Each finding gives its run, the trace in a few lines and the directed bench
test that it becomes.

1. **A write needing a space of min(5, depth) starves** (``allocator-old-write``;
   Wolin-MXB design review, table Second review, case 1). Depth 2, so the
   write needs a space of 2. In cycle 1 port 0 links a read and port 1 a write
   for channel 0. Channel 0 grants port 0 from its pointer, and the space
   falls to 1. From then on each credit raises the space to 1 in a cycle in
   which port 0 has its next read at the head, and the match gives it to the
   read. By cycle 10 port 0's reads have passed the write four times, and
   each further credit goes the same way while port 0 keeps a read queued.
   With the rule of the specification (a space of one) no
   header is passed over more than once (``allocator``).

   *Test:* at depth 2, with channel 0's credits returned one at a time and
   only after each beat reaches the controller, port 0 keeps a read for
   channel 0 queued in every cycle and port 1 sends one write to channel 0.
   The write's header must reach channel 0 with at most one read of port 0
   sent after it reached the head of its VOQ, and its acknowledge must
   return. ``test=hotspot`` runs the eight-port form.

2. **A credit pulse register sticks when the pair gate closes**
   (``allocator-old-enable``; table Second review, case 2). With an enable
   that lacks the registered credit pulse and the output valid, the
   controller of channel 1 returns its credit in cycle 1 and the pair
   registers it. In cycle 2 nothing else is busy and the gate closes with the
   register still high. The allocator counts the pulse in cycle 2, as it
   should (space 3), and again in cycle 3 (space 4, above depth plus
   allowance).

   *Test:* after reset, keep every input idle except the allowance's credit
   pulses on one channel, with at least three idle cycles before the last
   pulse. Wait 20 idle cycles, then send reads to that channel with credits
   withheld. Exactly depth plus allowance beats must leave before the next
   credit, and the top-level space assertion must hold throughout.

3. **A pending change that refuses data beats deadlocks**
   (``messages-old-change``; design review R6). Port 0's write header is
   accepted with its data beats still due, the header is sent on a credit, and
   a change is requested. The data beats are refused, the write never
   completes, so its tag is never freed, and the change never applies. No
   rule can fire. With the rule of the specification, data beats are still
   taken (``messages``, ``messages-progress``).

   *Test:* request a configuration change in the cycle after a write header
   is accepted and before its first data beat, then send the four data beats
   back to back. All four must be taken, the write acknowledged, and the
   change applied. A header sent next must use the new hash, and one sent
   while the change is pending must wait.

4. **At depth 1 the space count lets a beat into a full queue**
   (``allocator-depth1``). The controller of channel 0 returns its credit in
   cycle 1, so the space reaches 2. Port 1's read is issued in cycle 3 and
   port 0's read in cycle 4. Port 1's beat fills the queue at the end of
   cycle 5, and port 0's beat is written at the end of cycle 6, while the
   first beat leaves. Depths 2 and 3 never reach such a state
   (``allocator``, and the single ``DEPTH=3`` run). The space rule is
   therefore sound for the accepted depths 2 to 14 only. Note that every beat
   spends at least one cycle in the queue.

   *Test:* elaborating ``wolin_mxb`` with ``CHANNEL_QUEUE_DEPTH`` 1 must fail.
   At depth 2, two back-to-back beats to one channel with one credit held
   must pass the queue assertion.

5. **A write lock without the complete latch waits on the next write**
   (altered model, table Altered models). Port 1's write to channel 0 is
   granted before its data beats are linked, so its lock starts incomplete.
   Its four data beats link, and in the next cycle port 1 links a new write
   header, so ``open_write_beats`` reads 0 for the new write. Without the
   latch the lock would wait for the new write's beats, while its own beats
   are in the buffer. The specification's latch (set when
   ``open_write_beats`` reads 4) covers it, and the invariant holds in
   ``allocator``.

   *Test:* withhold channel 0's credits and send a write from one port to
   channel 0 with its data beats back to back, then in the next cycle a write
   header to channel 1, whose data beats are held back for 30 cycles. Return
   channel 0's credits. The first write's four data beats must reach channel
   0 before the second write's first data beat is sent.
