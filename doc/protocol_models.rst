Protocol models
===============

The register protocol and the two ownership handshakes (speed bridge
halves and event buffers) are checked in Murphi with rumur before their
RTL is written. Each model is small and checks ownership, data, order and
progress at the smallest size at which requests collide. You run them
with ``make model``, which is not part of CI. It builds each checker
with ``gcc -O2 -mcx16`` on two threads, runs the clean model (which must
pass) and a set of planted variants (each of which must report an
error), and ends with ``N passed, N failed``. A run that errors, times
out after five minutes or ends undecided fails the target.

Decisions for the RTL
---------------------

These rules come out of the models. Each was needed to make a model pass,
and the variant that breaks it is named in the last section.

Register protocol (replaces the session rule of the specification)

1. Session numbers are 32-bit serial numbers, compared like sequence
   numbers. An open is accepted only when its session is newer than the
   current one, ``0 < (session - current) mod 2^32 < 2^31``, or when no
   session is open since the host reset. It then makes the session
   current, sets ``L`` to its sequence number and caches its response.
2. An open of the current session with ``seq = L`` is a duplicate and is
   answered from the cache. Any other open that is not newer is refused
   with status ``session``.
3. A refusal with status ``session`` carries the current session number
   in the field at offset 16 (``L`` in every other response). A host that
   gets it opens again with a session newer than that number.
4. A host keeps one request outstanding and retries it unchanged until
   it gets a response. It never reuses a session number, so it picks
   ``S + d`` with ``d`` random in 1 to 2^20 above the last number it saw.
5. A response is the host's own only when its opcode, session and
   sequence number all match the outstanding request. A ``stale``
   refusal of the outstanding request cannot happen and the host treats
   it as an error.

The other rules of the specification stand: ``seq = L`` is answered from
the cache, a newer number is executed once, anything else is stale and
refused with ``L``.

Speed bridge (adds to "Windows and the speed bridge")

1. The core takes a half when its synchronized ``full`` is high and its
   own ``busy`` is low, choosing the half with the older tag, and
   captures the tag at that edge. The tag only needs to be stable from
   ``full`` rising until the core takes the half.
2. The lane drops ``full`` when its synchronized ``busy`` is high.
3. The core starts reading only after its synchronized ``full`` has gone
   low, and drops ``busy`` when the read is complete. Reading while
   ``full`` is still high lets a reset deliver the window twice.
4. The tag registers are written only when ``full`` rises and are not
   cleared by the lane reset.
5. After a reset, that side acts on no synchronized level until both
   chains have settled: the core's ``full`` chain shows the lane's levels
   and the lane's ``busy`` chain shows the core's. Implement it as a hold
   of 16 lane clocks after a lane reset and 8 core clocks after a core
   reset, which covers three clocks of each domain.
6. Windows that may be lost: a half still written, or full and not yet
   taken, at a lane reset, and a half that the core had taken at a core
   reset. A full half that the core had not taken at a core reset is
   still delivered after it.

Event buffers (adds to "Trigger and event memory")

1. The core records only into a buffer whose synchronized ``free`` is
   high and whose own ``full`` is low. It raises ``full`` and writes the
   tag, beam and RFI registers when the buffer freezes.
2. The host takes the frozen buffer with the oldest tag by dropping
   ``free`` and sends it at once. The core drops ``full`` when its
   synchronized ``free`` is low.
3. The host raises ``free`` only after the event is sent and its
   synchronized ``full`` is low. Freeing it before ``full`` drops makes
   the host send the event again.
4. ``full`` and the tag registers are reset by the host reset only. A
   core reset discards the buffer being recorded and needs no settle
   wait, because neither level changes.

Models
------

========================== ===================================== ========= ======
Model                      Size                                  States    Time
========================== ===================================== ========= ======
register_protocol          3 messages in flight, 2 writes,       2,355,028 114 s
                           1 restart, numbers modulo 8
buffer_ownership_bridge    2 halves, 4 windows, 2 resets         16,128    < 1 s
buffer_ownership_events    2 buffers, 4 events, 2 core resets    1,516     < 1 s
========================== ===================================== ========= ======

The register protocol model is a message model. The network can lose,
duplicate and reorder up to three messages, and the host may restart at
any time with a new session and any sequence number. Every request
carries a ghost id in issue order. The model asserts that a write is
executed at most once and in issue order, that a response the host
accepts belongs to its outstanding request, and that no ``stale``
refusal of the outstanding request arrives. A liveness property asks
that from every state the host can reach the point where its request has
completed, which also shows that a restarted host is never locked out.
Rumur's liveness is "some state satisfying it is reachable from every
state", so the model proves that a success path always exists, not that
a fair network takes it.

Sequence and session numbers are taken modulo 8 with the same half-range
rule. The station's decision depends only on whether ``(seq - L)`` is
zero, in the lower half or in the upper half. The model only lets the
host issue a number while that number, ``L`` and every number in flight
of its session lie within less than half the range, and the same for
sessions. That stands for a message lifetime far shorter than 2^31
requests, and under it every comparison gives the same answer modulo 8
as modulo 2^32. The first open is placed at session 0 and sequence 0
without loss of generality, and a restart can pick any numbers, so a
wrap through zero is covered.

The ownership models are cycle models. Each clock edge is a rule that
shifts the two-flop synchronizer stages and steps the domain's state
machine from the values before the edge, so any interleaving of the two
clocks is explored. Writes and reads take two edges, so a reset can land
in the middle. Ghost state holds the window or event in each half or
buffer (or a mark that it is partly written), the windows still owed and
the last one delivered. The models assert that no half or buffer is
written while the other side reads it, that every delivery carries the
tag written with its data, that deliveries are in order and never
repeated, and that nothing is lost beyond the cases listed above. A
liveness property asks that both sides can always return to idle with
nothing owed.

What the models leave out
-------------------------

* Metastability is not modelled. A synchronizer stage resolves to the
  value before or after the edge, which interleaving already covers.
  Removing one stage only shortens the latency, so the model cannot catch
  it, and the CDC review has to.
* The settle wait after a reset is modelled as "until both chains show
  the other side's levels", not as a count of clocks. The counts in rule
  5 of the speed bridge are derived, not checked.
* The host reset is the start state, not a transition, because it resets
  every domain.
* Two hosts with open sessions at once, reads with data, and station
  resets while a host is connected are not modelled.
* Two halves are modelled, as in the design. Two event buffers cover the
  collisions of four: a release of one buffer while the core freezes
  the other, and two frozen buffers waiting to be sent.
* The core's condition that all eight channels hold the same tag is left
  out, so the bridge model is one channel.

Counterexamples and directed tests
----------------------------------

Every failure that a model found, in a first draft or a planted fault,
is listed with the directed test that reproduces it. Variants marked as
planted are faults that ``make model`` checks are still caught.

================================ ==================================================== ==============================================================
Variant                          Failure found                                        Directed test
================================ ==================================================== ==============================================================
register, RULES=0 (draft)        A retried open arrives after the first write of the  Open, duplicate the open and hold the copy, write once, then
                                 session. It resets ``L``, and a delayed copy of the  deliver the held open and a copy of the write. The write
                                 write executes again.                                executes once, and the late open is answered from cache or
                                                                                      refused.
register, RULES=1                The host restarts in a new session. A delayed open   Open session A, hold a copy of the open and a write. Restart,
                                 of the previous session reopens it, and a delayed    open B, write. Deliver the held open and write of A. Both are
                                 write of that session executes again or after the    refused with ``session`` carrying B.
                                 newer session's write.
register, FAULT=1 (planted)      Executing a stale number applies an old write after  Write 1 and 2, then replay write 1: refused ``stale`` with
                                 a newer one.                                         ``L`` of write 2, register keeps value 2.
register, FAULT=2 (planted)      Without the cached answer, a retry after a lost      Write, drop the response, retry: one execution, the retry
                                 response is refused as stale, so the host never      gets the cached response.
                                 learns that its write was executed.
register, FAULT=3 (planted)      A restarted host that reuses its session takes the   Restart with the old session number and a held response of
                                 old incarnation's response as its own.               the old session in flight: the new open is refused.
bridge, RULES=0 (draft)          The core reads as soon as it takes a half. A reset   Lane reset in the cycle after the core raises ``busy``: the
                                 drops ``full`` while the lane has not yet seen       next window is not written into the half the core is reading.
                                 ``busy``, and the lane writes the half being read.
bridge, FAULT=1 (planted)        A lane that ignores ``busy`` overwrites a window     Stall the core for two windows: the lane counts an overrun
                                 the core has not read.                               and the waiting window is delivered.
bridge, FAULT=2 (planted)        Without the settle wait, a lane reset while the core Lane reset one core clock after the core takes a half, next
                                 is taking a half lets the lane write that half again window one lane clock after reset: the held window is
                                 before it sees ``busy``.                             delivered intact, the new one goes to the other half or skips.
bridge, FAULT=3 (planted)        Taking the lowest full half rather than the oldest   Core reset with both halves full: windows leave in tag order.
                                 delivers windows out of order.
bridge, FAULT=4 (planted)        Clearing the tags at a lane reset gives a window     Lane reset while a half is full and the core is taking it: the
                                 taken just before the reset a tag of 0.              delivered tag equals the window's first sample index.
bridge, FAULT=5 (planted)        Without the settle wait, a core reset lets a stale   Core reset while a half is taken and the lane has just dropped
                                 ``full`` start a read of the half that the lane is   ``full``, next window right away: no read of that half until
                                 writing again.                                       the new window is full.
events, RULES=0 (draft)          The host frees a buffer before the core drops        Host release in the first host clock after the last datagram:
                                 ``full``. It sees ``full`` again and sends the       each event number leaves exactly once.
                                 event twice.
events, FAULT=1 (planted)        A core reset that clears ``full`` records over a     Core reset one cycle after a freeze: the frozen event is still
                                 frozen event.                                        sent.
events, FAULT=2 (planted)        A core that ignores ``free`` records into a buffer   Core resets during a readout: no write to the buffer being
                                 the host is sending.                                 sent (checked on the event memory port).
events, FAULT=3 (planted)        Clearing the tag at a core reset sends an event with Core reset between freeze and readout: header sample index
                                 the wrong header.                                    matches the trace.
events, FAULT=4 (planted)        Sending the newest frozen buffer first breaks event  Two freezes before the host takes either: events leave in
                                 order.                                               trigger order.
================================ ==================================================== ==============================================================
