Specification of POTHOLE-MCS
============================

POTHOLE-MCS is the request scheduler of one DDR5 channel. The server die carries twelve of them, one per channel. Each block takes request headers from the mesh crosspoint, admits or refuses them against the reserved slots of their QoS class, owes a token to every refused requester, and sends column commands to the DDR5 command sequencer of its two 32-bit subchannels. When a slot frees, the block grants a token to the oldest waiting requester of the class with the highest aged priority, and that requester resends.

We build it as one flat ASAP7 block at 850 MHz with about 50,000 cells, 16 SRAM macros, memory BIST on every macro and full scan. Each subchannel has a back end in one half of the strip, and the front end that admits and grants sits at the centre between them.

What is seen at the ports and registers is given in *Interface of POTHOLE-MCS*. This document gives the structure behind those rules, its timing, its clocking and its floorplan. Where both documents speak of the same rule, the interface is the reference.

Rates and latencies
-------------------

The rates follow from the channel. We take one request per cycle and issue one column command per subchannel every two cycles, so both data buses stay full.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - DRAM transfer rate
     - 6800 MT/s
     - DDR5 channel
   * - DRAM clock
     - 3400 MHz
     - two transfers per clock
   * - ``ck_mc``
     - 850 MHz (1176.5 ps)
     - a quarter of the DRAM clock
   * - BL16 burst on 32 bits
     - 8 DRAM clocks, 2 ``ck_mc`` cycles
     - 16 transfers at two per clock
   * - data per burst
     - 64 bytes
     - 16 transfers of 4 bytes
   * - peak data per subchannel
     - 27.2 GB/s
     - 64 bytes every 2 cycles at 850 MHz, equal to 6800 MT/s on 4 bytes
   * - column commands per subchannel
     - one every 2 cycles
     - each burst holds the bus for 2 cycles
   * - requests in
     - one per cycle
     - the two subchannels together take one command per cycle

The latencies are counted from T0, the cycle in which a header is taken at the mesh port, and from F, the cycle in which a command is taken at the sequencer port.

.. list-table::
   :header-rows: 1

   * - path
     - cycles
     - limit
     - stages
   * - header to response
     - 2
     - 
     - T1 decides, T2 shows the response
   * - header to schedulable
     - 4
     - 4
     - T1 decides, T2 allocates the entry index, T3 writes the entry, T4 is a candidate
   * - slot freeing to grant
     - 4
     - 5
     - F+1 slot-free event from the back end, F+2 registered at the centre, F+3 grant decided, F+4 on ``mesh_gntN``
   * - header to command, idle subchannel
     - 8
     - 9
     - P0 in T4, P1, P2, P3, command on ``seqN_cmd`` in T8

The grant path keeps one cycle in hand only because the grant is chosen inside the admission loop, in the same cycle as the count update that frees the slot.

Units
-----

The block has one module per file. Units marked x2 have one copy per subchannel, placed in that subchannel's half.

.. list-table::
   :header-rows: 1

   * - unit
     - count
     - place
     - contents
   * - ``mcs_ingress``
     - 1
     - centre
     - mesh port register, header decode, ``mesh_req_ready``, T2 and T3 payload stages
   * - ``mcs_admit``
     - 1
     - centre
     - counts, accept or refuse, granted-tag vector, response register
   * - ``mcs_free_list``
     - x2
     - centre
     - free-entry vector, lowest free index at T2
   * - ``mcs_retry_list``
     - x8
     - centre, macro on the north edge
     - FIFO of one 256x32 macro, write pairing, four head entries in flops
   * - ``mcs_grant``
     - x2
     - centre
     - aged priorities of the heads, class choice, grant port register
   * - ``mcs_entry_array``
     - x2
     - half
     - per entry: valid, in flight, bank, row, class, age, row hit
   * - ``mcs_header_store``
     - x2
     - half, macros on the south edge
     - four 64x28 slices, port schedule, four-header write buffer with forwarding
   * - ``mcs_rowhit``
     - x2
     - half
     - open-row table of 32 banks, event input registers
   * - ``mcs_picker``
     - x2
     - half
     - class rank, starve counts, keys, bank-group holds, selection tree
   * - ``mcs_cmd_out``
     - x2
     - half, beside the header column
     - command build, ``seqN`` port register, slot-free event
   * - ``mcs_ahb_regs``
     - 1
     - west end
     - AHB-Lite slave and registers on ``hclk``
   * - ``mcs_cfg_cdc``
     - 1
     - west end
     - handshakes for configuration and status between the clocks
   * - ``mcs_mbist_ctrl``
     - 1
     - west end
     - March C- sequencer and broadcast
   * - ``mcs_mbist_collar``
     - x16
     - in each SRAM wrapper
     - input mux, compare, sticky fail flag

The SRAMs, clock gates and synchronizers sit behind the wrappers ``mcs_sram_256x32``, ``mcs_sram_64x28``, ``mcs_clock_gate``, ``mcs_sync`` and ``mcs_reset_sync``.

Admission, retry and grant
--------------------------

The port-level rules are in *Interface of POTHOLE-MCS*, sections "Admission", "Decision timing", "Grants" and "Where requests meet". They fix the cycle in which every accept, refusal, grant and freed slot counts. This section gives the logic that keeps them.

``mcs_admit`` holds these counts for each subchannel s and class c.

.. list-table::
   :header-rows: 1

   * - count
     - bits
     - range
     - raised by
     - lowered by
   * - occ[s][c]
     - 7
     - 0 to QUEUE_DEPTH
     - accepted new request, grant
     - command taken, counted at F+3
   * - held[s][c]
     - 7
     - 0 to QUEUE_DEPTH
     - grant
     - accepted resend
   * - owed[s][c]
     - 10
     - 0 to 512
     - refusal logged in the list
     - grant
   * - free[s]
     - 7
     - 0 to QUEUE_DEPTH
     - command taken, counted at F+3
     - accepted new request, grant
   * - RESV[s][c] (ck_mc copy)
     - 7
     - 0 to 127
     - configuration transfer
     - configuration transfer

The admission loop runs in T1 and closes in one cycle. It has three steps, in this order.

1. Each subchannel's grant arbiter chooses from registered state only. A list is eligible when its head is valid, occ < RESV and free is at least one. At most one grant per subchannel is made.
2. The header in T1 is judged. A resend with its tag on record and held above zero is accepted against held. Any other request is a new request and is accepted when occ < RESV, owed = 0 and free minus this cycle's grant in its subchannel is at least one. Otherwise it is refused.
3. The next state of every count sums the grant, the accept or refusal, and the slot freed by a command taken three cycles before.

The slot-free events arrive from the back ends through a register at the centre, and the loop does not wait on a wire from a half. Its estimate is 450 ps.

The aged priority of each list head is computed one cycle ahead and registered, from the head and the stamp that will be current in the deciding cycle. A pop therefore makes the next head's priority ready for the next cycle, and the choice in cycle G uses the head and stamp of cycle G, as the interface defines them. The stamp counter is 8 bits with a 4-bit prescaler.

A refused request is written into the head flops of its list in the same T1 edge that raises owed, when a head place is free and nothing waits in the macro part or the tail register. Its head is then valid for the arbiter from the next cycle, which is the interface's rule that a list is non-empty for grants from D + 1. Head-valid and owed therefore agree in every cycle, and the arbiter cannot pop an empty head.

The granted-tag vector has 256 bits, one per tag of the channel, and sits in ``mcs_admit`` beside the counts. A grant of either subchannel sets its bit at the end of the grant cycle. The resend's T1 reads and clears it. A token whose bit is clear is a stale or duplicate token, and the request is judged as new.

The free list of each subchannel is a vector of QUEUE_DEPTH bits. It gives the lowest free index one cycle after admission (T2), from its registered vector, so the priority encoder is outside the admission loop. A freed index returns to the vector for cycle F+3, the same cycle in which the free count counts it. The count and the vector agree, so an accepted request always finds an index.

A retry list refuses a push when it already holds 512 entries. The request is answered with retry = 1, is not logged, and raises the overflow error of its subchannel. This happens only if the crosspoint breaks its rule of unique tags, because at most 256 requests can wait on the channel.

Pipeline
--------

A request passes five stages from the mesh port to the picker. The T3 register is where the header and entry fields leave the centre, so no stage carries a wire across more than half the strip.

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - registered at its end
     - place
   * - T0
     - header on ``mesh_req_hdr``, taken when valid and ready are high
     - ingress port register (the 73 used header bits and valid)
     - centre, under the mesh pins
   * - T1
     - decode, grant first, then accept or refuse, next counts
     - counts, head flops or list tail, granted-tag vector, response, T2 register
     - centre
   * - T2
     - response on ``mesh_rsp_*``, lowest free index from the free list
     - T3 register (entry fields, header bits, index)
     - centre, on its edge toward each half
   * - T3
     - entry fields written, header written to the slices or held in the write buffer, row hit set from the open-row table with that cycle's event applied, ages of older entries raised
     - entry flops, slices or write buffer
     - subchannel half
   * - T4
     - the entry is a candidate in P0
     - 
     - subchannel half

A pick takes four stages, and its command is on the port in the cycle after P3.

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - registered at its end
     - place
   * - P0
     - keys of all entries, first three tree levels (64 to 8)
     - eight partial winners (key and index)
     - beside the entry array
   * - P1
     - last three tree levels (8 to 1)
     - winner index, entry marked in flight, bank group held, starve counts
     - beside the entry array
   * - P2
     - winner index to the four slices (the read), or forwarding from the write buffer, winner masked in the P0 of this cycle
     - slice read
     - header column
   * - P3
     - header data and entry fields form the command
     - ``seqN`` port register
     - beside the header column, over the ``seqN`` pins

Picking and aging
-----------------

Each subchannel's picker chooses among ready entries. An entry is ready when it is valid, not in flight, its bank reads ready, and its bank group is not held. The order of importance is given in *Interface of POTHOLE-MCS*, section "Picking": class rank, then urgent, then row hit, then age, then the lower index.

The key of an entry has 12 bits, compared as one number.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [11]
     - ready
   * - [10:9]
     - class rank (3 for the highest-ranked class)
   * - [8]
     - urgent (age = 127)
   * - [7]
     - row hit
   * - [6:0]
     - age

The index does not enter the key. Each comparator of the tree passes its lower input on a tie, so the lower index wins a full tie. The class enters as its 2-bit rank position rather than its aged value, which keeps the key at 12 bits.

Ages
~~~~

An entry's age is 0 when it is written and rises by one at each later T3 write into its subchannel, up to 127. An entry is urgent only at 127. In a full queue of 64 the oldest entry has an age of at least 63. It becomes urgent only after about 64 more requests have been accepted while it waited, so urgency is rare and bounds the wait of an entry that row hits keep passing. Urgency ranks above row hits but below class rank, so an urgent entry of a low class still waits for the class rank described next.

Class rank
~~~~~~~~~~

The rank of class c in subchannel s orders PRIO[c] + min(15, starve[s][c] >> SHIFT[c]), highest first, with ties to the lower class. starve[s][c] is 8 bits. It rises when a committed pick goes to another class while c had a ready entry in that pick's P0, and is cleared when c wins. It is updated at the end of P1. The rank is computed every cycle from the starve counts of that cycle and registered, so a pick uses the rank of the cycle before its P0. The pick that follows a win therefore does not yet see that win.

With the reset values (PRIO 12, 8, 4, 0 and SHIFT 2) a class with ready entries that loses every pick to class 0 ranks above it after this many lost picks, and wins the pick after next because the rank lags by one pick.

.. list-table::
   :header-rows: 1

   * - class
     - PRIO
     - lost picks to rank above class 0
   * - 1
     - 8
     - 20
   * - 2
     - 4
     - 36
   * - 3
     - 0
     - 52

Timing of the inputs
~~~~~~~~~~~~~~~~~~~~

We fix when each input reaches the keys of a P0 in cycle k, so that a reference model can follow the picker cycle by cycle.

.. list-table::
   :header-rows: 1

   * - input
     - seen by the P0 in cycle k
   * - entry written in T3
     - written in cycle k-1 or earlier
   * - ``seqN_bank_ready``
     - as on the pins in cycle k-2 (input register, then the ready bits registered a cycle ahead)
   * - row event
     - on the pins in cycle k-3 or earlier
   * - class rank
     - computed in cycle k-1
   * - winner of the pick in P2
     - masked from the P1 winner register in cycle k

The ready bits are registered a cycle ahead from the start, because P0 is the thinnest stage. A T3 write loads its entry's ready bit directly, which keeps the entry a candidate at T4. Row events pass the input register and a second register beside the entry array, and are compared with all entries in the third cycle. The entry written in that same cycle takes its row hit from the table with the event applied.

Starting and ending a pick
~~~~~~~~~~~~~~~~~~~~~~~~~~

A pick starts in cycle k when no pick started in cycle k-1, at least one entry is ready, and the command port was not stalled in cycle k-1. The port is stalled when it holds a command that the sequencer does not take. A started pick is committed at the end of P1. It marks its entry in flight, holds its bank group and updates the starve counts.

If the port still holds an untaken command at the end of a pick's P3, that pick is cancelled. Its entry leaves the in-flight state and its bank group is released, both for the P0 of the next cycle. No command is lost and none is reordered at the port. A sequencer stall costs the cancelled pick's four cycles and no flops, which is why we chose cancelling over a second command register.

Bank-group hold
~~~~~~~~~~~~~~~

``seqN_bank_ready`` reaches the keys two cycles late, and DDR5 holds a bank group for tCCD_L (about 4.3 ``ck_mc`` cycles) after a column command. So the bank group of a committed pick is held out of the keys from that pick's P2 through cycle F+2, where F is the cycle in which its command is taken. From the P0 of cycle F+3 the keys see ``seqN_bank_ready`` of cycle F+1, which shows the command. That is the interface's rule in *Interface of POTHOLE-MCS*, section "Bank ready and events". A row-hit stream then cannot pile onto one bank group.

A bank group can be picked at most once in 11 cycles. A pick with P0 in cycle c has its command taken at F = c+4 at the earliest, the sequencer's tCCD_L keeps that group not ready on the pins in cycles F+1 to F+4, and those pins reach the keys two cycles later. The peak of one pick every two cycles therefore needs ready entries in at least six of the eight bank groups. A backlogged queue with requests spread over the banks has them.

Memory port schedules
---------------------

Both macro kinds are single-port, so we schedule every access.

Header store
~~~~~~~~~~~~

The four slices of a subchannel are accessed together at the entry index. They read only in the P2 cycle of a committed pick and write in every other cycle. Picks start at most every second cycle, so reads take at most half the cycles. At peak each subchannel needs 0.5 writes and 0.5 reads a cycle, which is the whole port. That balances when the queue is backlogged, because each accepted request then follows a freed slot.

A header in T3 that meets a read, or finds older headers in the write buffer, joins the tail of the buffer. In each cycle without a read the oldest buffered header is written. A pick of an entry whose header is still buffered takes it from the buffer in P2. The buffer holds four headers.

``mesh_req_ready`` keeps the buffer from overflowing. It is a registered output, computed in cycle t for cycle t+1. For each subchannel s the front end forms

    n[s] = wbuf_count[s] + T3[s] + T2[s] + T1[s] + T0[s]

where wbuf_count[s] is the number of headers in the buffer at the end of cycle t-1 (registered in the back end), T3[s] and T2[s] count the accepted headers for s in those stages during t, T1[s] counts the header for s in admission whether or not it will be accepted, and T0[s] is one when a header for s is taken in cycle t. Ready is high in t+1 when n[s] is at most 3 for both subchannels, the configuration is loaded, ``bist_mode`` is 0 and the block is out of reset. n[s] is at least the count of the interface's ready rule, because the buffer at the end of t holds at most wbuf_count[s] + T3[s]. The block therefore keeps that rule.

The buffer size follows cycle by cycle from this rule. The worst case is a burst into subchannel 0 while every write is blocked.

.. list-table::
   :header-rows: 1

   * - cycle
     - taken
     - T1
     - T2
     - T3
     - buffer at end
     - n[0]
     - ready next
   * - 0
     - h0
     - 
     - 
     - 
     - 0
     - 1
     - 1
   * - 1
     - h1
     - h0
     - 
     - 
     - 0
     - 2
     - 1
   * - 2
     - h2
     - h1
     - h0
     - 
     - 0
     - 3
     - 1
   * - 3
     - h3
     - h2
     - h1
     - h0
     - 1
     - 4
     - 0
   * - 4
     - 
     - h3
     - h2
     - h1
     - 2
     - 4
     - 0
   * - 5
     - 
     - 
     - h3
     - h2
     - 3
     - 4
     - 0
   * - 6
     - 
     - 
     - 
     - h3
     - 4
     - 4
     - 0

Ready is still high in cycle 3 because it was computed from cycle 2, so four headers are committed before it falls. The buffer then holds all four and no fifth can be taken. By induction, the headers buffered or on their way stay at four or fewer, whatever the read schedule. With reads at most every second cycle the buffer drains in every other cycle, so in normal operation it holds far fewer, and the four places are what the rule needs rather than what the schedule uses.

The rule sets these sustained rates at the mesh port.

.. list-table::
   :header-rows: 1

   * - traffic
     - headers per cycle
   * - alternating between the subchannels
     - 1.0 (ready stays high)
   * - all into one subchannel that picks every second cycle
     - 0.5 (that subchannel's write slots)
   * - all into one subchannel that does not pick
     - 0.8 (n reaches 4 in every fifth cycle)

The last figure is the cost of counting the header in T3 although it may be written in that cycle. The exact count would need the back end's read schedule at the centre in the same cycle, and we do not route it there.

Retry list
~~~~~~~~~~

An entry is 16 bits (tag 8, stamp 8) and a macro word holds two. Pushes pair up in a tail register and write a word for every two, and a refill read brings two entries into the four head flops at the centre. The macro is accessed at most once a cycle. A refill read goes first, and a full tail word waits at most one cycle for the port.

A refusal storm into one list is one push a cycle, which is 0.5 word writes a cycle. Commands free slots of that subchannel at most once every two cycles, so command-freed grants pop that list at most every second cycle, which is 0.25 refill reads a cycle. The storm plus the pops needs 0.75 accesses a cycle, and the remaining quarter absorbs the phase between reads and writes. A raised reservation can release a token every cycle to the same list, which raises the demand to 1.0. Reads and writes then alternate and still fit the port, with the heads serving one grant a cycle.

Clocks, resets and modes
------------------------

The block has two clocks, and they are asynchronous.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - pin
     - domain
   * - ``ck_mc``
     - 1176.5 ps
     - middle of the north edge
     - every unit except the AHB side of the crossing
   * - ``hclk``
     - 2500 ps
     - west edge
     - ``mcs_ahb_regs`` and the hclk side of ``mcs_cfg_cdc``

The ``ck_mc`` tree has its root at the centre of the strip and is balanced to both halves and to the west end. There are no generated or divided clocks. Clock gates (``mcs_clock_gate``, with ``scan_en`` as test enable) sit on flop groups that load rarely, such as entry fields written only at allocation, open-row table rows and configuration copies.

Configuration crosses from ``hclk`` to ``ck_mc``, and status crosses back, over four-phase handshakes. The data is held stable while the request is high, and the request and acknowledge pass through ``mcs_sync``. Each of the four phases passes a two-flop synchronizer, which takes up to 3 cycles of the receiving clock, so a round trip takes about 2 x (3 ``ck_mc`` + 3 ``hclk``) cycles, which is 22 ns or 19 ``ck_mc`` cycles. A register write therefore lands within about 24 ``ck_mc`` cycles, even when it waits for a transfer in progress. The interface allows 64. The held data is constrained between the clocks by a maximum delay of one ``ck_mc`` period and is not a false path. The configuration word carries RESV (56 bits), PRIO (16 bits), SHIFT (8 bits) and the BIST start.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_mode``
     - ``ck_mc``
     - ``hclk``
     - what runs
   * - func
     - 0
     - 0
     - 0
     - 1176.5 ps
     - 2500 ps
     - scheduling
   * - shift
     - 1
     - 1
     - 0
     - 10 ns
     - 10 ns
     - the 16 chains shift, functional resets bypassed, clock gates open
   * - mbist
     - 0
     - 0
     - 1
     - 1176.5 ps
     - 2500 ps
     - mesh port closed, March C- after an accepted start

The three mode pins are static in every mode. Each mode has a constraint set, with the same clock definitions on the same pins.

Resets
~~~~~~

``mc_rst_n`` is asynchronous at the pin and enters ``mcs_reset_sync``, two ``ck_mc`` flops whose output is the synchronous reset of every ``ck_mc`` flop. ASAP7 has no scan flop with an asynchronous reset, so every functional flop uses a synchronous reset, and ``test_mode`` bypasses the synchronizer with the pin itself. ``hresetn`` is used directly as the synchronous reset of the ``hclk`` flops, because AHB-Lite releases it in step with ``hclk`` and a slave that released it later would miss the first transfer. Every handshake flop of the crossing is reset by its own domain's reset and by a synchronized copy of the other domain's reset.

A reset of each domain alone has these effects.

.. list-table::
   :header-rows: 1

   * - state or port
     - ``mc_rst_n`` alone
     - ``hresetn`` alone
   * - AHB registers
     - keep their values
     - return to their reset values
   * - ERROR
     - keeps its bits
     - cleared
   * - queues, retry lists, counts, granted-tag vector, free lists, stamp, pickers, port registers
     - cleared
     - kept, scheduling goes on
   * - open-row tables
     - every bank closed
     - kept
   * - BIST results, BIST_CYCLES, ACCEPT_COUNT, RETRY_COUNT
     - cleared, and read so after the next status transfer
     - kept in ``ck_mc``, and read again after the next status transfer
   * - configuration crossing
     - both sides restart, and the register values are loaded into ``ck_mc`` before ``mesh_req_ready`` rises
     - both sides restart, and the reset values are loaded into ``ck_mc`` within 64 cycles of the release
   * - mesh port
     - ready and every valid low, no transfer taken until the reset ends and the configuration is loaded
     - unchanged, under the old configuration until the reset values land
   * - ``seqN`` ports
     - ``seqN_cmd_valid`` low, a held command withdrawn, events ignored
     - unchanged
   * - AHB port
     - takes transfers, and a write made during the reset is part of the reload
     - ``ahb_hreadyout`` high, no transfer taken during the reset

The header slices and retry-list macros are not cleared. Their contents are dead once the valid bits, pointers and counts are reset. A channel reset closes every bank in the open-row tables while the sequencer may still hold rows open, so the first row-hit bits after it can be wrong, which costs efficiency only. The crosspoint must drop the tags outstanding on the channel with a ``ck_mc`` reset, as *Interface of POTHOLE-MCS* requires.

After the release of ``mc_rst_n`` the ``ck_mc`` side leaves reset within 3 cycles, and the hclk side of the crossing within 3 ``hclk`` cycles more through its synchronizer. The hclk side then starts a transfer of the register values, which lands in ``ck_mc`` about 6 ``ck_mc`` cycles later. ``mesh_req_ready`` rises in the next cycle, about 17 ``ck_mc`` cycles after the release and within the interface's 64.

The minimum length of each reset follows from what it must clear. All control flops of a domain reset at one edge, so the T and P pipelines, the MBIST broadcast registers and the port registers need one edge once the reset has reached them. The handshakes need more, because a reset of one domain alone must also reach the other domain's side of the crossing through a synchronizer.

.. list-table::
   :header-rows: 1

   * - step
     - ``ck_mc`` edges
     - ``hclk`` edges
   * - the level reaches the second synchronizer stage, allowing the first stage to go metastable at the first edge
     - 3
     - 3
   * - the synchronous reset acts
     - 1
     - 1
   * - both sides of the crossing held in reset together while the request, acknowledge and their synchronizer stages clear
     - 2
     - 2
   * - needed
     - 6 (7.1 ns)
     - 6 (15.0 ns)
   * - specified
     - 16 (18.8 ns)
     - 8 (20.0 ns)

A reset alone must cover the longer of the two columns, 15 ns. The specified 8 ``hclk`` cycles (20 ns) add two ``hclk`` cycles for the skew of the reset distribution and the slew at the pin. The 16 ``ck_mc`` cycles keep the rule safe when ``hclk`` runs faster than ``ck_mc``, as a tester may run it. In func and mbist the 8 ``hclk`` cycles are the longer, so each reset must be held low for at least 20 ns with both clocks running. The same minimum holds for both resets together.

Memory BIST
-----------

The entry rule is in *Interface of POTHOLE-MCS*, section "Memory BIST". Traffic is drained until STATUS.IDLE reads 1, ``bist_mode`` is set, and BIST_START is written. The start is accepted in ``ck_mc`` only with ``bist_mode`` = 1 and both idle signals of the front and back ends high. The collars own the macros from the accepted start until done, so traffic queued before that drains normally.

The controller runs March C- on all 16 macros at once. Every operation takes one cycle, because each macro has one port.

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - March C- elements: up or down (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up or down (r0)
     - 10 operations per address
   * - addresses
     - 256 (the 64-deep slices act only where address [7:6] = 0)
   * - backgrounds
     - 2 (solid and checkerboard)
   * - operations
     - 10 x 256 x 2 = 5,120 cycles
   * - pipeline: controller register, register where the broadcast leaves the centre, unit input register, read, compare, fail flag returned
     - about 8 cycles
   * - start to done
     - about 5,130 cycles, limit 12,000

The broadcast is registered at the controller, again where it leaves the centre for the east half, and once more at the input of each unit with macros. The collar compares the read data one cycle after a compare read and keeps a sticky fail flag. The mbist run measures the count.

Scan and flop budget
--------------------

The 16 chains hold at most 600 flops each. They are stitched by location after the first global placement, a chain that crosses between the clocks gets a lockup latch, and no chain ends on a synchronizer's first stage. The SRAM wrappers bypass the read data to the write data under ``test_mode``, so the logic after each macro is testable without extra flops.

The budget below is at QUEUE_DEPTH = 64 with the 7-bit age and four-header write buffers. It is an estimate until the first synthesis counts the flops.

.. list-table::
   :header-rows: 1

   * - group
     - flops
   * - entry arrays, 2 x 64 x 35 (valid, in flight, bank 5, row 18, class 2, age 7, row hit)
     - 4,480
   * - open-row tables, 2 x 32 x 19
     - 1,216
   * - header write buffers, 2 x 4 x 79 (73 header bits and the index)
     - 632
   * - picker stages, class rank, starve counts, bank-group holds, 2 x 165
     - 330
   * - sequencer input registers (bank ready, events), 2 x 58
     - 116
   * - command port registers, 2 x 73
     - 146
   * - retry lists, heads, pairing and pointers, 8 x 112
     - 896
   * - granted-tag vector
     - 256
   * - free lists and counts
     - 334
   * - ingress, T2 and T3 registers
     - 240
   * - responses, grants, aged priorities, stamp
     - 85
   * - accept and retry counters
     - 64
   * - AHB registers, crossing, configuration copies, MBIST controller
     - 450
   * - total
     - 9,245 of 9,600

The margin is about 350 flops (3.6%), which is thin for stitching by location. If the first synthesis counts more than 9,400, we first narrow the write buffer to the 46 header bits that the command takes from the store (opcode, column, source, tag, sideband), which saves 216 flops, and then lower QUEUE_DEPTH, which saves 72 flops per entry step.

Timing budget
-------------

At the slow corner (SS, 0.63 V, 100 C) a ``ck_mc`` stage has this budget.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 1,176.5
   * - setup uncertainty
     - -35.0
   * - OCV, 5% of the remaining 1,141.5
     - -57.1
   * - scan flop clock to QN and setup (SDFHx1)
     - -112
   * - logic and wire
     - 972

We design each stage to 950 ps of logic and wire. An ``hclk`` stage has 2,230 ps on the same terms.

The port budgets leave the block part of each cycle after the neighbour's delay. Every port is registered inside the block except ``mesh_req_valid`` into the ready register and ``seqN_cmd_ready`` into the port register's hold and the pick cancel.

.. list-table::
   :header-rows: 1

   * - ports
     - external delay (ps)
     - left in the block (ps)
   * - mesh inputs and outputs
     - 530
     - 611
   * - sequencer inputs and outputs
     - 470
     - 671
   * - AHB-Lite
     - 1,250
     - 1,215

These are the estimated critical stages. The estimates were made before the RTL was written, and the first synthesis replaces them with its own figures.

.. list-table::
   :header-rows: 1

   * - stage
     - estimate (ps, logic and wire)
     - note
   * - P0: 64 keys of 12 bits and three tree levels
     - 870 to 910
     - thinnest stage, the ready bits registered a cycle ahead
   * - T1 admission loop with the grant choice
     - 450
     - stays inside ``mcs_admit``
   * - P3: slice read to the command port register
     - about 450
     - 218 ps SRAM access before the 10% derate of the typical-only macro view
   * - T3: header data across half the strip into the slices
     - 100 to 130 of wire
     - registered where it leaves the centre

The cell count target is about 50,000 at QUEUE_DEPTH = 64. SLVT cells may make at most 35% of the cells, and LVT is not limited. We keep SLVT to the P0 tree, the admission loop and the port paths, and check the share after synthesis and after repair.

Floorplan
---------

The block is a 5:1 strip of about 320 x 64 um. Subchannel 0 is in the west half as the mirror image of subchannel 1 in the east half, the front end is at the centre, and the control and test logic is at the west end.

::

   north: mesh pins, ck_mc and mc_rst_n at the centre
   +------+------------------------------------+---------+------------------------------------+
   | AHB  | RL RL      RL RL                   | ingress |                   RL RL      RL RL |
   | CDC  |                  entry array,      | admit   |      entry array,                  |
   | MBIST|                  row-hit, picker   | lists   |      row-hit, picker               |
   | scan |                  HS   command out  | grant   |  command out   HS                  |
   +------+------------------------------------+---------+------------------------------------+
   south: seq0 pins under subchannel 0, seq1 pins under subchannel 1

Area
~~~~

The core is sized from the scan-swapped cell area plus the macros at 52% utilization, and kept at 5:1.

.. list-table::
   :header-rows: 1

   * - item
     - um2
   * - core, 320 x 64
     - 20,480
   * - 8 retry-list macros, 8.36 x 42.0 each
     - 2,809
   * - 8 header slices, 14.63 x 6.0 each
     - 702
   * - standard cells at 52% utilization, 0.52 x 20,480 - 3,511
     - 7,138
   * - pin channels (8 x 8 x 42 and 2 x 8 x 24) and 1 um halos
     - about 4,200
   * - free area for cells, 20,480 - 3,511 - 4,200
     - 12,769
   * - starting cell density in the free area
     - 56%

If the first synthesis gives a different cell area A, the core is resized to (A + 3,511) / 0.52 at 5:1. The free area must also take the clock tree, repair buffers and about five hold buffers on each macro data and control input. The 16 macros have 624 such inputs, so about 3,100 hold buffers, which is about 230 um2 of BUFx2 cells, under 2% of the free area.

Macros
~~~~~~

All macro pins are on the left edge on M4. For the 256x32 that is the 42 um long edge, for the 64x28 the 6 um short edge.

.. list-table::
   :header-rows: 1

   * - macros
     - placement
     - orientation
   * - retry lists (``u_retry_list_s<S>c<C>/u_sram/u_macro``)
     - four per half, flush with the north edge, in slots of about 18 um (8.36 um macro and an 8 um pin channel), as two pairs in the outer part of each half
     - pins toward the centre, mirrored in the west half
   * - header slices (``u_header_store_s<S>/u_slice<K>/u_sram/u_macro``)
     - four per half stacked into one 24 um column flush with the south edge, in an x slot of about 25 um with no retry list above it, next to that half's command logic and ``seqN`` pins
     - pins toward the centre, mirrored in the west half

A header column cannot sit under a retry list, because 42 um and 24 um do not fit one above the other in 64 um. The FIFO control and head flops of the retry lists are at the centre, not beside the macros.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - layer
   * - north, about 44 um at the centre
     - ``mesh_*``, ``ck_mc``, ``mc_rst_n``
     - 148
     - M5
   * - south, under each half
     - ``seqN_*``
     - 133 per subchannel
     - M5
   * - west
     - ``hclk``, ``hresetn``, ``ahb_*``, ``test_mode``, ``scan_en``, ``bist_mode``, ``scan_*``, ``bist_*``
     - 129
     - M4

The mesh pins sit over the centre, where the ingress and admission logic is. Each subchannel's command pins sit beside its header column, because the command is built from the slice read data. The order of the pins on the north and south edges is written for the neighbours before RTL freeze.

Pin channels are soft blockages on the pin side of each macro, at least 8 um wide, which take buffers only. Signals that cross half the strip get a register stage where they leave the centre (header write data, slot-free events, retry pushes, grant data, configuration and the BIST broadcast).

Power grid
~~~~~~~~~~

Signals route on M1 to M7. The grid uses these layers.

.. list-table::
   :header-rows: 1

   * - layer
     - use
   * - M1, M2
     - standard-cell rails
   * - M5, M6
     - straps over the core, with M5 straps over the macros to reach their M4 supply pins
   * - M8, M9
     - top grid, carrying the block's supply pins

The static IR drop must stay within 3% of 0.63 V on each rail, which is 18.9 mV for VDD and 18.9 mV for VSS, measured from the supply pins on M8 and M9. The block is flat, so the whole 3% belongs to it. We share it out between the grid levels.

.. list-table::
   :header-rows: 1

   * - level
     - share of the drop (mV)
   * - M8 and M9 top grid
     - 4.0
   * - M5 and M6 straps and their vias
     - 7.0
   * - M1 and M2 rails and the via stacks to M5
     - 7.9

The macros take 1.5 mW per 256x32 and 0.8 mW per 64x28, which is 18.4 mW for the 16, or 29.2 mA at 0.63 V. A retry list draws 2.4 mA and a header column of four slices 5.1 mA in 24 um, which is the densest load on the straps. The strap pitch is set from these currents and from the logic power of the workload run's activity.

Sizing
------

QUEUE_DEPTH is between 48 and 64 entries per subchannel and defaults to 64. The first synthesis at QUEUE_DEPTH = 64 gave (pending first synthesis) cells. QUEUE_DEPTH is then set within 48 to 64 to come nearest the 50,000-cell target, and lowered further only if the flop budget above requires it. The macros stay 64 deep at every depth. The peak rate holds at any depth in that range, while the share of row hits falls with the depth, because fewer entries wait for the picker to find hits among.

Reference model
---------------

A cycle-level Python model of the port behaviour follows this specification, including the picker timing and the ready rule above. Its self-test runs three hand-derived cases: a refusal into an empty list in the cycle in which a slot frees, a stale token and a duplicate resend, and a reservation moved between classes at a full queue.

Model checking
--------------

The retry-token protocol is model-checked in Murphi before the RTL of ``mcs_admit``, ``mcs_retry_list`` and ``mcs_grant`` is written, at the smallest size at which requests collide. Two models are used.

- mesh_messages models the messages between the requesters and the block (request, accept, retry, grant and resend with token), with unique tags, a ``ck_mc`` reset of the block alone, a stale token that arrives after it, a duplicate resend and a reservation change. A message that a state does not expect is an error.
- admit_pipeline models the admission pipeline of one subchannel cycle by cycle, with its counts, the retry list with its head flops and the push latency of the macro part, the grant decided first from registered state, issue, the granted-tag vector and reservation changes in any cycle.

Both check that a held slot is used only by its resend, that no count underflows or overflows, that tokens are granted in the order of the refusals within a class, and that no request waits forever while slots free.
