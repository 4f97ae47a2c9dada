Protocol models
===============

Two parts of the block hold protocol state that is easy to get wrong and hard to see in simulation: the management
link, with its credits, whole-packet framing and the status replay after a management reset, and the ordering of
restore writes behind save reads in the stream engines. We checked both with small Murphi models before their RTL,
at the smallest size at which requests collide. The models are ``model/murphi/link.m`` and
``model/murphi/ordering.m``. ``model/run_models.sh`` builds and runs them with rumur (the Debian package ``rumur``),
compiles the generated verifier with ``cc -O2 -mcx16 -pthread``, runs it on 4 threads under a 5 minute time-out and
prints the states explored and the verdict of each. It fails on any error, on a missing tool and on a time-out. It runs
outside CI. Logs and verifiers go to ``build/model``.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - time (4 threads)
     - verdict
   * - link
     - 3 credits each way, FIFOs of 3 flits, commands of 1, 3 and 4 flits, statuses of 2 and 3 flits, 2 commands
       outstanding, 3 tags, one swap
     - 4,507,986
     - 70 to 95 s
     - pass
   * - ordering
     - 2 save and 2 restore engines, 2 accumulator and 4 scratchpad words, 2 reads in flight per save engine, every
       pair of non-empty images, cut inside a word or not
     - 3,630,712
     - 8 to 10 s
     - pass

The link model explores its states in about 15 s and spends the rest of its time on the liveness proof. At three outstanding commands and four tags the link model
ran past five minutes, so we cut it to two, which still lets a command meet a running swap and its held completion.

Management link model
---------------------

The model holds the link partner, the rx and tx wires with their credit returns, the command FIFO and the response
FIFO, the link's receive and transmit sides, and the core-side decoder with one swap. The partner sends PREEMPT (one
flit, two-flit status), CTX_READ (one flit, three-flit status), CTX_WRITE (three flits) and an illegal packet one flit
longer than any command. The swap ends at any step. A core reset and a management reset may each assert at any step,
and a core reset lasts any number of steps. The management reset also resets the partner, which shares it.

A message that the receiving state does not expect stops the run: a command flit with the FIFO full, a credit beyond
the full count on either side, and a status flit out of framing. The checks are:

- Credits are conserved on both sides in every state, and from every state the link can reach idle with the partner
  holding all its credits (a liveness property).
- No packet is cut or joined. The decoder checks each command packet it takes, and the partner checks each status
  packet.
- Every command gets exactly one status, in command order. The partner may skip only a command that a reset has
  destroyed (the checker marks it where the flits or the status are dropped). A completion status may come twice, and
  then only right after its first copy.
- No deadlock once resets stop. A rule that ends the resets can fire in any state, so every state reached with resets
  is also checked without them.

Left out, and why:

- Each reset is one atomic step across both halves of each FIFO and both ends of each synchronizer. The reset
  synchronizers, the port-closing flop and the Gray pointers are left to the CDC check and the reset tests.
- The clock ratio. The two domains take steps in any order, which covers every ratio.
- Status contents other than the tag and the length. The CORE_RST and LINK_RST flags and the slot fields are not
  modelled, so we do not check that the first status after a reset carries its flag.
- What commands do. CTX_WRITE, CTX_READ, CLEAR and QUERY differ here only in their lengths. A refused PREEMPT stands
  for every immediate answer.
- The partner's timeout. The partner drops a command only when the checker knows that a reset destroyed it, and it
  forgets the last completion only when no copy of it is left in the block. This stands for a timeout and keeps the
  three tags from blocking.

Stream ordering model
---------------------

The model follows the ordering rule of the specification (Streams) with the tables that the design keeps. Each save
engine holds its segment's first and last word, the words it has issued and the responses it has received, so its
lowest unread word is the first one without a response. Each restore engine holds its segment and the next word to
write. A word of the model stands for a stretch of image in one unit (16 KB in the case 1 layout below), and words
are numbered in (unit, address) order. The
images are every pair of non-empty sorted word sets. Both are cut after ``ceil(max(Ls, Lr) / 2)`` words. A save
engine issues at most two reads ahead and moves to the next unit only after every read of the previous unit has
returned. Responses return in request order. The scheduler loads the four tables one at a time, in any order. The
checks are:

- Data. A restore write of a word comes after every save read of that word has received its response, and no save
  response arrives for a word that has been written.
- Ownership and order. Each piece of the incoming image is written exactly once, by the restore engine that owns it,
  in image order. At swap end every piece has been read and written.
- No deadlock. A finished swap stays idle, so a state with nothing enabled is a stall.

With 2 accumulator and 4 scratchpad words the model holds case 1 of the second plan review word for word. The outgoing
image is the accumulator word and scratchpad words 0x10000 to 0x1BFFF, the incoming image the accumulator word and
0x0C000 to 0x17FFF, and both cut at 32 KB. A cover statement confirms that the run reaches the state in which restore
engine 1 is ready while save engine 0 is still on the accumulators.

Left out, and why:

- The AXI side. Read data reaches a restore engine after any delay, so buffer space, AR turns and W and B do not
  appear. No save engine waits for a restore engine, so they cannot add a cycle to the ordering.
- Bytes and strobes inside a word. A cut that falls inside a 64-byte word is modelled by putting that word in both
  segments of the image. Two ranges of one engine that share a word are not modelled.
- The snapshot unit's own reads and writes (unit 2, tag 4). They touch no word of the streams.
- A lag in the published tables. A table that lags shows a lower unread word and so a wider interval, which only
  holds writes back longer.
- Save-only and restore-only swaps, which have no overlap, and the CRC.

Decisions the specification must take
-------------------------------------

The specification left these open, or the models showed that its wording fails. Each model holds the decision below.

Management link:

- Statuses leave in command order. A command that follows an accepted PREEMPT is executed at once, but its status,
  a BUSY to a second PREEMPT included, waits in the decoder until the completion status is in the response FIFO. The
  decoder reads no further command meanwhile.
- A completion status counts as delivered only when the link gets back the tx credit of its last flit, not when the
  flit leaves the port. The partner must return a tx credit only for a flit it has consumed.
- After it sends a completion status, the link starts no other status packet until that credit is back. A repeat
  after a management reset is then the next status after its first copy. The partner treats a completion with the
  tag of the status just before it as a repeat.
- A PREEMPT that arrives while the previous completion is not yet confirmed waits in the decoder. A BUSY there
  would refuse a command sent after the partner had seen SWAP_DONE.
- A command packet longer than the longest command (3 flits) is published at 3 flits without its last flag. The link
  drops the rest up to the last flit and returns their credits, and the decoder answers BAD_LENGTH.
- A core reset does not flush the response FIFO. Whole status packets in it are still sent, and the part of a packet
  that was not yet published is discarded.
- A management reset keeps a status that the decoder has not yet published. The decoder writes it again from its
  header, after the held completion.
- After a management reset the partner counts every unanswered command as lost except an accepted PREEMPT, and it
  counts that one as lost too once the status of a later command arrives. After a core reset, any command whose status
  was not yet in the response FIFO may be lost.
- The command FIFO must hold the longest command and the response FIFO and the tx credits the longest status,
  because both FIFOs publish whole packets only. The 8-flit FIFOs and 8 credits meet this.

Stream ordering:

- A save engine counts as running from swap start. No restore engine writes until all save tables are loaded.
- A save engine stops counting once it has received the response for the last word of its segment. An engine with
  an empty segment never counts.
- A word that a cut splits belongs to both segments. Both save engines read it, both restore engines write it with
  disjoint strobes, and a write waits for both reads. Ownership holds for each piece, not each word.
- In a layout like case 1, restore engine 1's first word is the last word of save engine 0's segment. Restore
  engine 1 then waits for save engine 0 to finish, and the swap gives up most of its overlap. We expect such a swap
  to take well over the 1,100-cycle limit, which therefore assumes save and restore images of the same layout. The
  specification must say so.

Counterexamples and directed tests
----------------------------------

The models found these while we wrote them. Each row is a test for the testbench. Each test checks framing, credits
and status order at the link, or the save-before-restore scoreboard on the streams.

.. list-table::
   :header-rows: 1

   * - test
     - what the model found
     - what the test does
   * - ``link_busy_behind_swap_done``
     - With commands answered at once during a swap, a second PREEMPT got BUSY before the first one's SWAP_DONE.
     - Send two PREEMPTs back to back. Expect SWAP_DONE for the first, then BUSY for the second.
   * - ``link_mgmt_reset_last_status_flit``
     - A completion confirmed when its last flit left the port was lost when a management reset came while that flit
       was still in flight. Nothing sent it again.
     - Reset the management domain in the cycle that the last flit of SWAP_DONE is on ``mgmt_tx``. Expect SWAP_DONE
       again, with LINK_RST.
   * - ``link_mgmt_reset_before_credit_return``
     - With confirmation by credit alone, a later status went out first, and the repeated completion came after it.
     - Hold back the tx credit of SWAP_DONE's last flit, queue a QUERY, then reset the management domain. Expect no
       QUERY status before the credit returns, and the repeat first after the reset.
   * - ``link_overlong_command``
     - A packet longer than the command FIFO was never published. The FIFO filled, the partner ran out of credits and
       the link hung.
     - Send a 10-flit packet. Expect BAD_LENGTH, the partner's credits back at 8, and the next command decoded.
   * - ``streams_tables_before_writes``
     - A restore engine wrote the shared accumulator word before save engine 0 had its table, so no rule held it.
     - An assertion that no snapshot write leaves while a save engine of the swap has no table. Overlapped swap with
       the same accumulator ranges, memory at its lowest read latency and the snapshot read port stalled at the start,
       with the scoreboard checking that each word is read before it is written.
   * - ``streams_review_case1``
     - The plan's same-unit watermark let restore engine 1 write 0x10000 while save engine 0 was on the accumulators
       (the case 1 layout and a smaller one). The specification's rule holds.
     - The case 1 images with the scoreboard. Print swap_cycles.
   * - ``streams_cut_inside_word``
     - No failure. The model shows that a word split by the cut is read twice and written twice.
     - Unaligned ranges so that the 32 KB cut falls inside a 64-byte word of both images. Check strobes and the
       scoreboard.

Seeded bugs
-----------

To see each check fail once, we seeded one bug into a temporary copy of each model (not kept) and ran it the same
way. The status seed hangs the partner first, so we ran it again without deadlock detection to see the status check
itself fail.

.. list-table::
   :header-rows: 1

   * - model
     - property
     - seeded bug
     - result
   * - link
     - credits
     - credits of flushed flits are not returned after a core reset
     - invariant "rx credits conserved" failed
   * - link
     - framing
     - no drop to the last flit after a core reset
     - "command packet starts without its header"
   * - link
     - status order
     - a management reset drops the held completion
     - deadlock, and without deadlock detection "a command got no status"
   * - link
     - deadlock
     - the completion status waits for the decoder's pending status
     - deadlock
   * - ordering
     - data
     - reads in flight count as read
     - "restore wrote a word before the save read it"
   * - ordering
     - ownership
     - restore engine 1 starts one word early
     - "word written more often than the image holds it"
   * - ordering
     - deadlock
     - a finished save engine keeps its last word
     - deadlock
