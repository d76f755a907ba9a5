Design review of POTHOLE-MCS
============================

The plan went through one review round before any design work. The reviewers had no part in the plan and worked only from the requirements and the plan. Every finding was shown by a failing case worked through the plan, and the plan was then fixed. A second reading of the plan found the cases A1 to A5, which amended it before the RTL was written.

The "covered by" column names the testbench runs, the Murphi models and the floorplan check in CI that exercise each case.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Requests for subchannel 0 are taken in cycles 10 and 11. The second one's header write in T3 (cycle 14) meets the slice read of the pick whose P0 was in cycle 12. Either that pick gets no header, or the new entry is picked with its predecessor's header.
     - high
     - The slices read only in a pick's P2 cycle and write in the others. A write buffer holds the headers that meet a read and forwards them to P2, and ``mesh_req_ready`` keeps it from overflowing.
     - directed (back-to-back requests to one subchannel during picks, a pick of a buffered header), workload (``ingress_per_kcycle``, ``issue_per_kcycle``)
   * - 2
     - Class 1 of subchannel 0 is at its reservation with 10 owed. A class-1 request every cycle is refused and pushed, while an issue every two cycles pops a head and needs a refill read. One single-port macro would need 1.5 accesses a cycle, so pushes are lost or grants stop.
     - high
     - Entries of 16 bits (tag and stamp), two to a word, with write pairing. The demand falls to 0.75 accesses a cycle. Each list stays in one macro.
     - storm (``grant_latency``)
   * - 3
     - The class-2 list of subchannel 0 is empty. Request A is refused in the cycle in which a class-2 slot frees. In the next cycle the arbiter sees owed = 1 and room, and pops a head that A has not yet reached. The grant carries a stale tag and A is never granted.
     - high
     - Eligibility uses head-valid flops at the centre, which the refusal writes in the same edge that raises owed.
     - admit_pipeline, directed (refusal in the cycle in which a slot frees)
   * - 4
     - Depth 64, every class at occ = 16 = reserved. Software moves 8 slots from class 0 to class 1, and class 1 (3 owed) is granted with no free entry. The free count wraps and a resend overwrites a live entry. An accept and a grant taking the last entry in one cycle do the same.
     - high
     - A grant needs a free entry, and the grant takes the last one ahead of a new request (as amended by A1). Reservations may add up to more than the depth, because the free count governs.
     - reservation, admit_pipeline
   * - 5
     - Request A is granted, then a ``ck_mc`` reset alone clears the counts. A's resend finds held = 0, is refused without a log entry, and A waits forever. In another case, a stale token takes the slot held for A and A's real resend is refused.
     - high
     - A 256-bit granted-tag vector. A token without its bit is judged as a new request and sets a sticky error. A ``ck_mc`` reset alone is a channel reset, and the crosspoint must drop the channel's tags with it.
     - tokens, reset_mc, mesh_messages
   * - 6
     - Row hits H1, H2 and H3 go to one bank of bank group 0 while other bank groups have ready entries. ``seqN_bank_ready`` shows H1's command about five cycles after its pick, so H2 and H3 are picked as well, and tCCD_L spaces the three commands about five cycles apart.
     - medium
     - The picker holds the bank group of each pick out of the keys until ``seqN_bank_ready`` shows the command.
     - workload (sequencer model with tCCD_L and tCCD_S), directed (row-hit stream to one bank group, issue rate)
   * - 7
     - 20 entries are queued and 4 owed when ``bist_mode`` rises. The collars take the macros at once, so P3 reads BIST data and a wrong command goes out, or issue stalls, the queue never drains and BIST never starts.
     - medium
     - The collars take the macros only from an accepted BIST start until done. A start is accepted only with ``bist_mode`` = 1 and the block idle, and IDLE is readable.
     - bist_entry, mbist
   * - 8
     - With one grant channel for both subchannels and both issuing every two cycles, the channel is full. A reservation raised over AHB releases 16 tokens at once, the backlog never drains, and every later grant is more than 5 cycles late.
     - medium
     - One grant channel per subchannel. Grants for command-freed slots keep their cycles, and released tokens use the cycles left over.
     - workload (reservation raise, ``grant_latency``)
   * - 9
     - The 256x32 has its pins on its 42 um long edge. The drawn floorplan stacked the 24 um header column under a 42 um macro, which does not fit the core height, and left the pin channels, halos and scan-swapped cell area out of the core size.
     - medium
     - Pin edges stated from the macro views, the header column in its own x slot, the core sized from the scan-swapped area (about 320 x 64 um), cell density budgeted against the free area, and pin channels as soft blockages.
     - floorplan check in CI (utilization, keep-outs, pin sides, macro orientation)
   * - 10
     - AHB-Lite releases ``hresetn`` in step with ``hclk``, and the master may start a transfer in the next cycle. A slave that synchronizes the reset leaves it two cycles later and misses that transfer.
     - medium
     - ``hresetn`` is used directly as the synchronous reset of the ``hclk`` domain.
     - reset_h (AHB write and read in the first cycle after ``hresetn`` rises)
   * - A1
     - The plan let the grant win the last free entry, but also asked for an entry still free after this cycle's admission. When a grant and a new request both need the last entry, no order of evaluation meets both rules, and a grant that waits for the admission result puts a second decision into the single-cycle loop.
     - high
     - The grant is decided first from registered state, with at most one grant per subchannel. Admission then sees the free count minus this cycle's grants.
     - admit_pipeline, reservation, directed
   * - A2
     - A two-header write buffer with ready falling only when it is full. Ready is registered and three headers are already in T1 to T3, so a burst into one subchannel during picks delivers up to four headers after the buffer has filled.
     - high
     - Four headers per buffer, and a registered ready that is high only while buffered plus on-the-way headers are at most 3 for both subchannels.
     - directed (burst into one subchannel during picks), workload
   * - A3
     - A 6-bit age saturates at 63, which the oldest entries of a backlogged queue of 64 always reach. Many entries are then urgent at once, urgency overrides row hits at nearly every pick, and the saturated entries tie, so the lowest index wins instead of the oldest entry.
     - medium
     - A 7-bit age, urgent only at 127, and the key order ready, class rank, urgent, row hit, age, then the lower index.
     - workload, random
   * - A4
     - The plan did not define ``seqN_bank_ready`` for a closed bank. A sequencer that shows a closed bank as not ready never gets a command for it, and after reset, with every bank closed, nothing issues.
     - high
     - ``seqN_bank_ready[b]`` = 1 means that bank b can take a column command now, whatever its row state, because the sequencer opens the row itself. The integration notes state this as a requirement on the sequencer.
     - workload and directed, whose sequencer model starts with every bank closed
   * - A5
     - The plan did not say whether requests to one address keep their order. Class rank, urgency and row hits reorder accepted requests, and a refused request is passed by later ones, so a read can overtake an earlier write to the same address.
     - medium
     - The block gives no order between requests to one address. The crosspoint must hold back a request that conflicts with an outstanding one until the earlier one has completed, as the integration notes state.
     - no test in the block, which gives no order to check. It is a requirement on the crosspoint.

Review of the amendments
------------------------

The amendments change the architecture, so they get the same review from reviewers who work only from the requirements, the plan and the amendments. Its findings take the same columns as the table above and follow this paragraph.
