Specification of POTHOLE-MCS
============================

POTHOLE-MCS is the request scheduler of one DDR5 channel. The server die carries twelve of them, one per channel. Each block takes request headers from the mesh crosspoint, admits or refuses them against the reserved slots of their QoS class, owes a token to every refused requester, and sends column commands to the DDR5 command sequencer of its two 32-bit subchannels. When a slot frees, the block grants a token to the oldest waiting requester of the class with the highest aged priority, and that requester resends.

We build it as one flat ASAP7 block with about 50,000 cells, 16 SRAM macros, memory BIST on every macro and full scan, and sign off one layout at two speed grades: DDR5-6800, with ``ck_mc`` at 850 MHz, and DDR5-8000, with ``ck_mc`` at 1,000 MHz (*Speed grades*). Each subchannel has a back end in one half of the strip, and the front end that admits and grants sits at the centre between them.

What is seen at the ports and registers is given in *Interface of POTHOLE-MCS*. This document gives the structure behind those rules, its timing, its clocking and its floorplan. Where both documents speak of the same rule, the interface is the reference. The findings quoted here by item (for example R3-F4) are rows of *Design review of POTHOLE-MCS*.

Rates and latencies
-------------------

The rates follow from the channel. We take one request per cycle and issue one column command per subchannel every two cycles, so both data buses stay full.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - DRAM transfer rate
     - 6800 MT/s, or 8000 MT/s at the DDR5-8000 grade
     - DDR5 channel
   * - DRAM clock
     - 3400 MHz, or 4000 MHz
     - two transfers per clock
   * - ``ck_mc``
     - 850 MHz (1176.5 ps), or 1000 MHz (1000 ps)
     - a quarter of the DRAM clock
   * - BL16 burst on 32 bits
     - 8 DRAM clocks, 2 ``ck_mc`` cycles
     - 16 transfers at two per clock
   * - data per burst
     - 64 bytes
     - 16 transfers of 4 bytes
   * - peak data per subchannel
     - 27.2 GB/s, or 32.0 GB/s
     - 64 bytes every 2 cycles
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
     - F+1 slot-free event from the back end, F+2 registered at the centre and counted, F+3 grant decided, F+4 on ``mesh_gntN``
   * - header to command, idle subchannel
     - 8
     - 9
     - P0 in T4, P1, P2, P3, command on ``seqN_cmd`` in T8

The workload run measures ``admit_latency`` 3 and ``grant_latency`` 4 against the limits of 4 and 5.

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
     - counts, granted-tag and owed vectors, accept or refuse, stamp counter, response register
   * - ``mcs_free_list``
     - x2
     - centre
     - free-entry vector, lowest free index at T2
   * - ``mcs_retry_list``
     - x8
     - centre, macro on the north edge
     - FIFO of one 256x32 macro, write pairing, five head entries in flops, head wait and head-time counters
   * - ``mcs_grant``
     - x2
     - centre
     - capped order and aged priorities of the heads, class choice, grant port register
   * - ``mcs_entry_array``
     - x2
     - half
     - per entry: waiting flag, bank, row, class, age, urgent flag, row hit
   * - ``mcs_header_store``
     - x2
     - half, macros on the south edge
     - four 64x28 slices, port schedule, two-place write buffer, hold register
   * - ``mcs_rowhit``
     - x2
     - half
     - open-row table of 32 banks, event input register
   * - ``mcs_picker``
     - x2
     - half
     - class rank, starve counts, round-robin pointer, ready bits, keys, bank-group holds, selection tree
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
     - command taken, counted at the end of F+2
   * - held[s][c]
     - 7
     - 0 to QUEUE_DEPTH
     - grant
     - accepted resend
   * - owed[s][c]
     - 10
     - 0 to 512, at most 256 while tags are unique
     - refusal logged in the list
     - grant
   * - free[s]
     - 7
     - 0 to QUEUE_DEPTH
     - command taken, counted at the end of F+2
     - accepted new request, grant
   * - RESV[s][c] (ck_mc copy)
     - 7
     - 1 to 127
     - configuration transfer
     - configuration transfer

Beside the counts sit two vectors of 256 bits, one bit per tag of the channel. The granted-tag vector records a tag from its grant until its resend. The owed vector marks a tag from the refusal that logs it until the grant that pops it. Both are channel-wide, because tags are unique across the channel.

The admission loop runs in T1 and closes in one cycle. It has three steps, in this order.

1. Each subchannel's grant arbiter chooses from registered state only. A list is eligible when its head is valid, occ < RESV and free is at least one. At most one grant per subchannel is made.
2. The header in T1 is judged. A resend (token = 1) whose tag is set in the granted-tag vector and whose held is above zero is accepted against held and clears the record. Any other request is a new request, and a token = 1 on it also sets ERROR.STALE_TOKEN and clears the tag's record. A new request is accepted when occ < RESV, owed = 0 and free minus this cycle's grant in its subchannel is at least one. Otherwise it is refused.
3. The next state of every count and vector sums the grant, the accept or refusal, and the slot freed by a command.

A refused request is logged only if its tag is clear in both vectors. The lookup reads the registered vectors at the T1 tag, and every change (push, pop, record set and record clear) is written at the end of the cycle. There is no bypass of this cycle's changes, because a full one would close a loop through the grant choice and a partial one brings back the double grant (R4-F4, M1). A refused request whose tag is owed or on record is answered with retry = 1, is not logged, and sets ERROR.STALE_TOKEN of its subchannel. So at most one copy of a tag waits in the lists, none waits while its grant is on record, and no tag is granted twice (R3-F4, R3-F5). The ck_mc reset clears the owed vector in the same cycle as the list pointers, head-valid bits and owed counts (R4-F1).

A list holds 512 entries, and a push onto a full list would set ERROR.LIST_OVERFLOW. With one copy of each tag at most 256 entries can wait on the channel, so that error cannot be reached. The storm run fills one list with all 256 tags to show it.

A write of 0 to a RESV field is stored as 1, so every class can always be granted and no tag waits forever (R3-F2).

Slot-free timing
~~~~~~~~~~~~~~~~

The path from a taken command to its grant is fixed cycle by cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
     - place
   * - F
     - command taken at ``seqN`` (valid and ready high)
     - ``mcs_cmd_out`` port register
   * - F+1
     - slot-free event leaves the command-out register
     - subchannel half
   * - F+2
     - event registered at the centre, occ lowered and free raised at the end of the cycle, index returned to the free vector
     - centre
   * - F+3
     - grant decided from the registered counts, which show the freed slot
     - ``mcs_grant``
   * - F+4
     - grant on ``mesh_gntN``
     - grant port register

The limit is F+5, so the path keeps one cycle in hand. The slot-free events reach the loop only through the register at the centre, so the loop never waits on a wire from a half. Its estimate was 450 ps.

Grant choice
~~~~~~~~~~~~

The stamp is an 8-bit counter in ``mcs_admit`` behind a 4-bit prescaler, so it ticks once every 16 ``ck_mc`` cycles. Each retry list keeps two 8-bit counters for its head, both in stamp ticks.

- The wait counter gives the age of the head. When a new entry becomes head it is loaded with (stamp in its first cycle as head - stamp at refusal) mod 256, or with 255 if the previous head's counter had saturated and the list did not become empty between them, because its own age may have wrapped the 8-bit stamp. It then advances with the stamp and stops at 255, so a long wait never wraps (R2-F6).
- The head-time counter restarts at 0 at every change of head, advances with the stamp and stops at 255. A list is capped once it reaches 16 << SHIFT[c]. A list that once saturated the wait counter is therefore not capped for good (R4-F2).

Capped lists are served first, in round-robin order from a 2-bit pointer per subchannel that moves past the class of each grant. The other lists follow by the aged priority of *Interface of POTHOLE-MCS*, section "Grants", then the larger wait, then the lower class. A head that keeps losing is capped after at most 16 << SHIFT[c] ticks and then waits at most three grants of other capped lists, so no class starves (R3-F1, R3-F3). With SHIFT = 2 that is 64 ticks, or 1,024 cycles.

The wait and head-time counters are flops beside the head entries at the centre, so the arbiter never waits on a macro read.

Retry-list heads
~~~~~~~~~~~~~~~~

A refused request is written straight into the head flops of its list in the same T1 edge that raises owed, when the head has room after this cycle's grant and the pair register, word write register, macro and read register of the list are all empty. Otherwise it joins the tail. Its head is then valid for the arbiter from the next cycle, which is the interface's rule that a list is non-empty for grants from D + 1. Head-valid and owed therefore agree in every cycle, and the arbiter cannot pop an empty head (item 3).

The head holds five entries, two macro words and one more. A lone entry in the pair register moves to the head when nothing older is behind it. A refill read starts when a word waits in the macro, no word write holds the port, and the head holds at most three entries, counting a refill word that lands in this cycle. The five places cover the read latency and a word write on the port at one pop a cycle.

Free list
~~~~~~~~~

The free list of each subchannel is a vector of QUEUE_DEPTH bits. It gives the lowest free index one cycle after admission (T2), from its registered vector, so the priority encoder is outside the admission loop. A freed index returns to the vector at the end of F+2, the same edge at which the free count counts it. The count and the vector agree (free = QUEUE_DEPTH minus the sum of occ), so an accepted request always finds an index.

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
     - decode, grant first, then accept or refuse, vector lookup, next counts
     - counts, vectors, head flops or list tail, response, T2 register
     - centre
   * - T2
     - response on ``mesh_rsp_*``, lowest free index from the free list
     - T3 register (entry fields, header bits, index)
     - centre, on its edge toward each half
   * - T3
     - entry fields written, header written to the slices or to the write buffer, row hit set from the open-row table with that cycle's event applied, ages of older entries raised, ready bit loaded from the write data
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
     - keys of all entries, first three tree levels (64 to 8), bank group of the pick in P2 masked
     - eight group winners (key and position)
     - beside the entry array
   * - P1
     - last three tree levels (8 to 1), pick committed if P2 is empty
     - pick index, bank group held, starve counts, round-robin pointer
     - beside the entry array
   * - P2
     - slices read at the pick index in the first P2 cycle only, header kept in the hold register, waits while the port register holds an untaken command
     - slice read data, hold register
     - header column
   * - P3
     - command built from the slice data, the hold register or a forwarded header, forwarded header dropped from the write buffer
     - ``seqN`` port register
     - beside the header column, over the ``seqN`` pins

A pick commits at the end of P1 only when P2 is empty in that cycle. Picks are therefore at least two cycles apart, and a command can only wait in the port register. No skid register exists, and a sequencer stall holds the pick in P2 without re-reading the slices.

Picking and aging
-----------------

Each subchannel's picker chooses among ready entries. An entry is ready when it is waiting (valid and not yet picked), its bank reads ready, and its bank group is not held. The order of importance is given in *Interface of POTHOLE-MCS*, section "Picking": class rank, then urgent, then row hit, then age, then the lower index.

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

The index does not enter the key. Each comparator of the tree passes its lower input on a tie, so the lower index wins a full tie. The class enters as its registered 2-bit rank ordinal rather than its aged value, which keeps the key at 12 bits (R2-F3).

Ages
~~~~

An entry's age is 0 when it is written and rises by one at each later T3 write into its subchannel, up to 127. A separate urgent flop per entry is set when the age reaches 127, which keeps a 7-input AND out of P0. In a full queue of 54 the oldest entry has an age of at least 53. It becomes urgent only after about 74 more requests have been accepted while it waited, so urgency is rare and bounds the wait of an entry that row hits keep passing. Urgency ranks above row hits but below class rank, so an urgent entry of a low class still waits for the class rank described next.

Class rank
~~~~~~~~~~

starve[s][c] is 8 bits and saturates at 255. It rises when a committed pick goes to another class while c had a ready entry in that pick's P0, and is cleared when c wins. A class is capped when starve[s][c] >> SHIFT[c] is 16 or more. Capped classes rank above every other class, in round-robin order from a 2-bit pointer per picker that moves past the class of each committed pick. The others follow by PRIO[c] + (starve[s][c] >> SHIFT[c]), highest first, with ties to the lower class. That sum is at most 30, so it fits 5 bits.

The rank is computed every cycle and registered, and it counts the picks committed up to two cycles before the P0 that uses it. So the pick after a win may not yet see that win, and a capped class is served within two picks per turn rather than one (R4-F3). With four capped classes a class waits at most six picks.

With the reset values (PRIO 12, 8, 4, 0 and SHIFT 2) a class with ready entries that loses every pick to class 0 ranks above it after this many lost picks, and wins within two picks after that.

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

Any class is capped after 64 lost picks at SHIFT 2, whatever the PRIO values, so a class with PRIO 0 also overtakes two classes with PRIO 15 (R3-F1).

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
     - on the pins in cycle k-2 or earlier
   * - class rank
     - picks committed up to cycle k-2
   * - pick in P2
     - its bank group, and with it the picked entry, masked after the ready register

The ready bits are registered a cycle ahead because P0 is the thinnest stage. A T3 write loads its entry's ready bit from the write data, which keeps the entry a candidate at T4 (R2-F4). Row events pass the input register and are applied to the entries in the next cycle. An entry written in that same cycle takes its row hit from the table with the event applied. A precharge of all banks wins over the act flag. The interface leaves the count at E+2 unspecified and fixes it from E+3, so the block meets it with a cycle to spare.

Bank-group hold
~~~~~~~~~~~~~~~

``seqN_bank_ready`` reaches the keys two cycles late, and DDR5 holds a bank group for tCCD_L (about 4.3 ``ck_mc`` cycles at the DDR5-6800 grade and 5.0 at the DDR5-8000 grade) after a column command. So the bank group of a committed pick is held out of the keys from that pick until the P0 of cycle F+3, where F is the cycle in which its command is taken. From that P0 the keys see ``seqN_bank_ready`` of cycle F+1, which shows the command, as *Interface of POTHOLE-MCS*, section "Bank ready and events" requires of the sequencer. A row-hit stream then cannot pile onto one bank group (item 6).

The hold alone spaces two picks of one bank group by at least 7 cycles: P0 in cycle c, command taken at F = c+4 at the earliest, next P0 at F+3. With tCCD_L the group reads not ready on the pins in cycles F+1 to F+4, which the keys see two cycles later, so in practice a group repeats every 11 cycles, or 12 at the DDR5-8000 grade. The peak of one pick every two cycles therefore needs ready entries in at least six of the eight bank groups at either grade. A backlogged queue with requests spread over the banks has them. The picks run measures ``rowhit_issue_per_kcycle`` 500 for a row-hit stream to one bank group with ready entries in other groups.

Memory port schedules
---------------------

Both macro kinds are single-port, so we schedule every access.

Header store
~~~~~~~~~~~~

The four slices of a subchannel are accessed together at the entry index. The slices keep only the 46 header bits that the command takes from the store (opcode 4, column 11, source 8, tag 8, sideband 15), split 12, 12, 11 and 11 over the four slices. Bank, row and class come from the entry flops.

The slices read once per pick, in its first P2 cycle, and write in every other cycle. Picks start at least two cycles apart, so reads take at most half the cycles. The header read is caught in a 46-bit hold register, and a pick that waits in P2 for the port takes it from there. An earlier version re-read the slices in every P2 cycle of a waiting pick, which kept the port busy during a sequencer stall and let four headers pile into the buffer (I1).

A header in T3 that meets a read, or finds older headers in the write buffer, joins the tail of the buffer. In each cycle without a read the oldest buffered header is written, so the buffer drains in order (R2-F9). A pick of an entry whose header is still buffered takes the youngest match from the buffer, and that header is dropped once forwarded. A freed entry therefore has no buffered header left, and a new header never meets an older one of its index (an assertion in ``mcs_header_store`` checks this). Each place holds 53 bits (the 46 header bits, the 6-bit index and valid), so the two buffers take 2 x 2 x 53 = 212 flops.

``mesh_req_ready`` keeps the buffer from overflowing. It is a registered output, computed in cycle t for cycle t+1. For each subchannel s the front end forms

    n[s] = wbuf_count[s] + T3[s] + T2[s] + T1[s] + T0[s]

where wbuf_count[s] is the number of headers in the buffer at the end of cycle t-1, T3[s] and T2[s] count the accepted headers for s in those stages during t, T1[s] counts the header for s in admission whether or not it will be accepted, and T0[s] is one when a header for s is taken in cycle t. A header refused at T1 is not counted in T2, so it leaves the count (R2-F8). Ready is high in t+1 when n[s] is at most 3 for both subchannels, the configuration is loaded, the synchronized copy of ``bist_mode`` (``mode_synced``, the output of ``u_mode_sync`` in ``mcs_mbist_ctrl``) is 0, no BIST run is under way (``busy`` of ``mcs_mbist_ctrl``) and the block is out of reset. n[s] is at least the count of the interface's ready rule, because the buffer at the end of t holds at most wbuf_count[s] + T3[s]. It is at most one above it, so ready stays low for at most one extra cycle.

With reads at most every second cycle and this rule, an exhaustive search of the buffer states finds at most two headers buffered, so two places suffice (R3-F6). The worst case is a burst into subchannel 0 while it reads in every second cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - taken
     - T1
     - T2
     - T3
     - read
     - buffer at end
     - n[0]
     - ready next
   * - 0
     - h0
     - 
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
     - yes
     - 0
     - 2
     - 1
   * - 2
     - h2
     - h1
     - h0
     - 
     - 
     - 0
     - 3
     - 1
   * - 3
     - h3
     - h2
     - h1
     - h0
     - yes
     - 1
     - 4
     - 0
   * - 4
     - 
     - h3
     - h2
     - h1
     - 
     - 1
     - 4
     - 0
   * - 5
     - 
     - 
     - h3
     - h2
     - yes
     - 2
     - 3
     - 1
   * - 6
     - h4
     - 
     - 
     - h3
     - 
     - 2
     - 4
     - 0
   * - 7
     - 
     - h4
     - 
     - 
     - yes
     - 2
     - 3
     - 1

From cycle 5 on the buffer holds one or two headers and the port takes one header every two cycles, which is that subchannel's write rate.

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

The last figure is the cost of counting the header in T3 although it may be written in that cycle. The exact count would need the back end's read schedule at the centre in the same cycle, and we do not route it there. The workload run measures ``ingress_per_kcycle`` 1000 under alternating traffic.

Retry list
~~~~~~~~~~

An entry is 16 bits (tag 8, stamp 8) and a macro word holds two. Pushes pair up in a pair register and write a word for every two, and a refill read brings two entries into the five head places at the centre. The macro is accessed at most once a cycle, and a word write has the port ahead of a refill read.

A refusal storm into one list is one push a cycle, which is 0.5 word writes a cycle. Commands free slots of that subchannel at most once every two cycles, so command-freed grants pop that list at most every second cycle, which is 0.25 refill reads a cycle. The storm plus the pops needs 0.75 accesses a cycle, and the remaining quarter absorbs the phase between reads and writes (item 2). A raised reservation can release a token every cycle to the same list, which raises the demand to 1.0. Reads and writes then alternate and still fit the port, with the heads serving one grant a cycle.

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
     - 1176.5 ps (DDR5-6800) or 1000 ps (DDR5-8000)
     - middle of the north edge
     - every unit except the AHB side of the crossing
   * - ``hclk``
     - 2500 ps
     - west edge
     - ``mcs_ahb_regs`` and the hclk side of ``mcs_cfg_cdc``

The ``ck_mc`` tree has its root at the centre of the strip and is balanced to both halves and to the west end. There are no generated or divided clocks. Clock gates (``mcs_clock_gate``, with ``scan_en`` as test enable) sit on the bank, row and class flops of each entry, which load at allocation alone, one gate per entry, 108 at QUEUE_DEPTH = 54. Release 2.1 adds the gates of *Power recovery* on the macros, the open-row tables, the retry lists and the crossing.

Configuration crosses from ``hclk`` to ``ck_mc``, and status crosses back, over four-phase handshakes. The data is held stable while the request is high, and the request and acknowledge pass through ``mcs_sync``. Each of the four phases passes a two-flop synchronizer, which takes up to 3 cycles of the receiving clock, so a round trip takes about 2 x (3 ``ck_mc`` + 3 ``hclk``) cycles, which is 22 ns or 19 ``ck_mc`` cycles at the DDR5-6800 grade and 21 ns or 21 cycles at the DDR5-8000 grade. A status copy read over AHB was taken in ``ck_mc`` at most 9 ``ck_mc`` + 11 ``hclk`` cycles before (its own crossing and the whole round trip of 8 ``ck_mc`` + 8 ``hclk`` to the next capture), which is 32.4 ``ck_mc`` cycles at the DDR5-6800 grade and 36.5 at the DDR5-8000 grade. The held data is constrained between the clocks by a maximum delay of one period of the receiving clock and is not a false path. The configuration word carries RESV (56 bits), PRIO (16 bits), SHIFT (8 bits) and the BIST start.

The crossing unit's own testbench measured these times at the DDR5-6800 grade, all within the interface's 64 ``ck_mc`` cycles. The block's bench holds every read of IDLE and the counters to the age above at the period it runs at (*Speed grades*).

.. list-table::
   :header-rows: 1

   * - transfer
     - ``ck_mc`` cycles
   * - register write to its use in ``ck_mc``
     - 19
   * - reload of the configuration after a ``ck_mc`` reset
     - 11
   * - defaults in ``ck_mc`` after an ``hclk`` reset
     - 9
   * - age of the status read over AHB
     - 22

The data hold register of each direction is not reset. It is loaded only while its request and acknowledge are both low and neither its own domain's reset nor the synchronized copy of the other domain's reset is active. A reset therefore only drops the request, and the receiver always captures a complete old or a complete new word (R2-F7, R3-F7).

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
     - 1176.5 or 1000 ps
     - 2500 ps
     - scheduling
   * - shift
     - 1
     - 1
     - 0
     - 10 ns
     - 10 ns
     - the 16 chains shift, functional resets bypassed, register clock gates open
   * - mbist
     - 0
     - 0
     - 1
     - 1176.5 or 1000 ps
     - 2500 ps
     - mesh port closed, March C- after an accepted start

The three mode pins are static in every mode. Each mode has a constraint set, with the same clock definitions on the same pins, at the period of the speed grade that it is read for. ``bist_mode`` is asynchronous to ``ck_mc`` and passes one two-flop synchronizer (``u_mode_sync``). Its output alone feeds the start acceptance and the mesh port's ready, so ``mesh_req_ready`` follows a change of the pin at the third ``ck_mc`` edge after it, or at the fourth when the first edge falls in the synchronizer's setup and hold window. A BIST run also holds the port closed (*Memory BIST*). ``bist_sel`` is used as it arrives, so the ``bist_fail`` pin follows it one cycle later.

Resets
~~~~~~

``mc_rst_n`` is asynchronous at the pin and enters ``mcs_reset_sync``, two ``ck_mc`` flops whose output is the synchronous reset of every ``ck_mc`` flop. ASAP7 has no scan flop with an asynchronous reset, so every functional flop uses a synchronous reset, and ``test_mode`` bypasses the synchronizer with the pin itself. ``hresetn`` is used directly as the synchronous reset of the ``hclk`` flops, because AHB-Lite releases it in step with ``hclk`` and a slave that released it later would miss the first transfer (item 10). Every handshake flop of the crossing is reset by its own domain's reset and by a synchronized copy of the other domain's reset. The ``hclk`` copy of the ``ck_mc`` reset (``u_mc_reset_sync``) is not reset by ``hresetn``, so it shows a ``ck_mc`` reset only. After ``hresetn`` the ``hclk`` side of the link stays in reset for two more ``hclk`` edges (``h_settle``), which keeps the first status transfer ahead of the first configuration transfer, so that STATUS reads CFG_BUSY = 1 until both have landed. A BIST start written in those edges waits in ``start_pending`` and travels with the reset values. Besides ``hresetn`` itself, only a ``ck_mc`` reset seen in ``hclk`` drops a start that has not been launched.

A reset of each domain alone has these effects.

.. list-table::
   :header-rows: 1

   * - state or port
     - ``mc_rst_n`` alone
     - ``hresetn`` alone
   * - AHB registers
     - keep their values
     - return to their reset values
   * - ERROR (held in ``hclk``)
     - keeps its bits
     - cleared
   * - queues, retry lists, counts, granted-tag and owed vectors, free lists, stamp, pickers, port registers
     - cleared
     - kept, scheduling goes on
   * - open-row tables
     - every bank closed
     - kept
   * - ``ck_mc`` copies of the configuration
     - cleared, not valid until the reload lands
     - kept until the reset values land
   * - BIST results, BIST_CYCLES, ACCEPT_COUNT, RETRY_COUNT
     - cleared, and read so after the next status transfer
     - kept in ``ck_mc``, and read 0 over AHB until the first status transfer (about 10 ``ck_mc`` cycles, 11 at the DDR5-8000 grade)
   * - configuration crossing
     - both sides restart, and the register values are loaded into ``ck_mc`` before ``mesh_req_ready`` rises
     - both sides restart, and the reset values are loaded into ``ck_mc``
   * - BIST start written but not yet in ``ck_mc``
     - cancelled
     - cancelled if not yet launched. A launched start can still reach ``ck_mc`` and run
   * - BIST start written in the first ``hclk`` cycles after the reset
     - dropped while the ``hclk`` side still sees the ``ck_mc`` reset, otherwise carried with the reload
     - carried with the reset values and judged in ``ck_mc``
   * - wait of STATUS and BIST_RESULT after a start (see Memory BIST)
     - goes on until the first status transfer after both sides restart, which carries the reset state
     - ends with the reset
   * - STATUS.CFG_BUSY
     - 1 until the reload has landed
     - 1 until the reset values have landed
   * - mesh port
     - ready and every valid low, no transfer taken until the reset ends and the configuration is loaded
     - unchanged, under the old configuration until the reset values land
   * - ``seqN`` ports
     - ``seqN_cmd_valid`` low, a held command withdrawn, events ignored
     - unchanged
   * - AHB port
     - takes transfers, and a write made during the reset is part of the reload
     - ``ahb_hreadyout`` high, no transfer taken during the reset

Status events in a snapshot that is in flight when ``hresetn`` asserts are lost. A ``ck_mc`` event that arrives while ``hresetn`` is low shows in ERROR after the release. The header slices and retry-list macros are not cleared. Their contents are dead once the valid bits, pointers and counts are reset. A channel reset closes every bank in the open-row tables while the sequencer may still hold rows open, so the first row-hit bits after it can be wrong, which costs efficiency only. The crosspoint must drop the tags outstanding on the channel with a ``ck_mc`` reset and withdraw a request it holds at the port during one, as *Interface of POTHOLE-MCS* requires.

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
     - 6 (7.1 ns, or 6.0 ns at the DDR5-8000 grade)
     - 6 (15.0 ns)
   * - specified
     - 16 (18.8 ns, or 16.0 ns)
     - 8 (20.0 ns)

A reset alone must cover the longer of the two columns, 15 ns. The specified 8 ``hclk`` cycles (20 ns) add two ``hclk`` cycles for the skew of the reset distribution and the slew at the pin. The 16 ``ck_mc`` cycles keep the rule safe when ``hclk`` runs faster than ``ck_mc``, as a tester may run it. In func and mbist the 8 ``hclk`` cycles are the longer at both speed grades, so each reset must be held low for at least 20 ns with both clocks running. The same minimum holds for both resets together. The resets and reset_sweep runs apply the resets at this length, alone and together, and in each cycle of a configuration transfer.

Memory BIST
-----------

The entry rule is in *Interface of POTHOLE-MCS*, section "Memory BIST". Traffic is drained until STATUS.IDLE reads 1, ``bist_mode`` is set, and BIST_START is written. The start is judged in ``ck_mc`` in the cycle after it lands. It is accepted only if ``mode_synced`` is 1, ``mesh_req_ready`` is already low in that cycle, and no header taken at an earlier edge is still on its way. Ready low means that no header is taken at the edge that ends the cycle. The registered idle signal shows the headers taken up to three edges back, and two more signals cover the two edges since:

.. list-table::
   :header-rows: 1

   * - header taken at the end of cycle
     - where it is in cycle t, when the start is judged
     - signal that shows it
   * - t-1
     - T1 (``req_valid``)
     - ``pipe_busy`` of ``mcs_ingress``
   * - t-2
     - T2, in an owed count, or refused without a record and gone
     - ``fe_idle`` of ``mcs_admit``, which registered ``pipe_busy`` of t-1
   * - t-3 or earlier
     - T3 or later, in an occ, held or owed count, or refused and gone
     - ``idle`` of ``mcs_mbist_ctrl``, the register of ``fe_idle`` and both ``be_idle`` of t-1

So a header that the port takes up to its last open edge, at any timing of ``bist_mode``, the start and the traffic, is either counted when the start is judged and refuses it, or has left the block. Ready is low in the cycle of the acceptance by that rule, and in the next because ``mode_synced`` was 1. From then on the ``busy`` flag of the run holds it low through the first cycle with ``bist_done`` = 1, whatever ``bist_mode`` does, or until a ``ck_mc`` reset clears ``busy``, so no header reaches the port while the collars own the macros. With ``bist_mode`` set 4 ``ck_mc`` cycles before the write, as the interface asks, ``mode_synced`` is 1 and ready low from the fourth ``ck_mc`` edge after the pin changes, which comes no later than the ``hclk`` edge that ends the write. The start launches one ``hclk`` cycle after that edge at the earliest, and is judged in the cycle that begins at the third ``ck_mc`` edge after the launch (two synchronizer edges and the capture), more than 4.1 ``ck_mc`` cycles after the write at DDR5-6800 and 4.5 at DDR5-8000. So a start that keeps the entry order is never refused for the port. After a drain the acceptance sees the block idle 5 cycles after the last command is taken at its ``seqN`` port (the slot frees 2 cycles after the take, then the count and both idle registers). The status bit IDLE reads the registered ``idle``, unchanged. The collars own the macros from the accepted start until done, so traffic queued before that drains normally (item 7). A start that reaches ``ck_mc`` while a run is in progress is ignored without an error.

The copy of the status in ``hclk`` is refreshed by a free-running handshake, so a status transfer that lands after the start's write may have been taken in ``ck_mc`` before the start arrived there. To keep a stale BIST_DONE = 1 from the previous run away from software, the ``hclk`` side of ``mcs_cfg_cdc`` holds the BIST fields of STATUS and BIST_RESULT as a run in progress (busy 1, done, fail and pass 0) from a start taken in ``hclk`` until its answer is known to be in the copy. The hold is the OR of three terms:

- the start is pending or travelling, which the crossing already knows (``start_pending``, or ``held_start`` with the configuration request high)
- ``start_acked``, set in the ``hclk`` cycle after the acknowledge of the transfer that carried the start is seen, and cleared by the next status capture
- ``start_landed``, set by that capture and cleared by the one after it

The second capture after the acknowledge always carries a status taken after the start was judged. The acknowledge reaches ``hclk`` only after ``ck_mc`` has captured the transfer, and ``bist_start`` and the refusal event follow in the next ``ck_mc`` cycle, busy and done one cycle later. The snapshot of the second capture is launched only after ``ck_mc`` has seen the acknowledge of the first capture and both handshake levels have returned to 0, which takes at least six ``ck_mc`` edges after the first capture. The first capture alone is not enough, because its snapshot may have been launched before the start arrived.

A pending start clears both flags at the next edge, so a new start restarts the wait, and the pending term covers the cycle between. While the crossing's link is in reset with ``hresetn`` high, ``start_acked`` is cleared and ``start_landed`` is set if any term was set or a start was written. A start that is still pending when the link restarts clears both flags again, and its wait runs as for any start. That is the case of a start written in the two ``hclk`` edges after ``hresetn``. Otherwise the start was dropped by a ``ck_mc`` reset, and the wait ends at the first capture after the link restarts. That capture carries a snapshot launched after the ``ck_mc`` reset, since the status request and both of its synchronizers are reset while the link is down, and it shows the reset state. ``hresetn`` clears both flags and the pending start at once. The bounds at the clocks of func mode follow from the phase times of the crossing above (each synchronizer up to 3 cycles of its receiving clock). Counted from the ``hclk`` edge that ends the write's data phase, with a configuration transfer launched at that edge that must complete first, ``bist_done`` falls after at most 13 ``ck_mc`` + 8 ``hclk`` cycles (35.3 ns, 30.0 ``ck_mc`` cycles), and the start's acknowledge sets ``start_acked`` after at most 12 ``ck_mc`` + 12 ``hclk`` cycles. Each of the two captures that follow can take a whole status round trip of 8 ``ck_mc`` + 8 ``hclk`` cycles, so the wait ends after at most 28 ``ck_mc`` + 28 ``hclk`` cycles (102.9 ns, 87.5 ``ck_mc`` cycles). With no transfer under way the start launches one ``hclk`` cycle after the write, which gives 7.1 ``ck_mc`` cycles to the fall of ``bist_done`` and 64.6 to the end of the wait. The interface states these as 32, 9, 90 and 65 cycles, which leaves 2.0, 1.9 and 2.5 cycles for a count that takes more alignment at a crossing, and only 0.4 of a cycle on the wait with no transfer under way. At the DDR5-8000 grade the same counts give 33.0, 7.5, 98.0 and 72.5 cycles, stated as 35, 9, 100 and 75 (*Speed grades*).

The ``hclk`` flops ``start_acked`` and ``start_landed`` were added as the first ECO of the layout of release 1.0. They are scan flops in a chain segment of ``hclk``.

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
   * - BIST_CYCLES, the cycles with the controller busy, which add the drain of the last compares
     - 5,125
   * - start to done
     - limit 12,000

The broadcast is registered at the controller and again at the input of each unit with macros. The drain waits for the last compare (bus register, unit input register, read, compare) and two cycles more, which leave room for one more register where the broadcast leaves the centre. The collar compares the read data one cycle after a compare read and keeps a sticky fail flag. PASS is rebuilt in ``hclk`` as done and not fail. The mbist run measures ``mbist_cycles`` 5,132 from the accepted start, which includes the crossing of the start and of done, and ``mbist_passed`` 16.

Scan and flop budget
--------------------

The 16 chains hold at most 600 flops each, so the chain room is 9,600 flops. They are stitched by location after the first global placement, a chain that crosses between the clocks gets a lockup latch, and no chain ends on a synchronizer's first stage. The stitch fixes each chain's flops, its ends, its scan ports and the flops on both sides of each lockup latch. Once the ck_mc tree is built and balanced, the flops of each chain are ordered again along the tree, before hold is repaired, so that chain neighbours share the deepest clock buffer they can. Neighbours that share only the root buffer carry the derates of their whole latency in the hold check of the shift hop, and most hold buffers of the block padded those hops. The order changes only inside each segment between a chain end and a lockup latch, so a segment keeps its one clock and a clock change still meets a latch. Each synchronizer pair sits in one chain, first stage straight before second, and the reorder moves the pair as one. The chain description is written from the final layout. The chain checks (length, ends, latches at each clock change, first-stage order) and the shift simulation run on the final layout as well as on the placed one, because only the final one has the new order. The SRAM wrappers bypass the read data to the write data under ``test_mode``, so the logic after each macro is testable without extra flops.

The flop count grows by 72 flops per entry step of QUEUE_DEPTH (per subchannel, 35 entry flops and one ready bit). The five syntheses s01 to s05 fit 5,020 + 72 x QUEUE_DEPTH exactly, which gives 9,628 at 64 (28 over the chain room) and 8,908 at 54. By the flops alone the depth could reach 63.

The budget below is counted by unit in the netlist of run p01 (QUEUE_DEPTH = 54). That netlist has 64 flops fewer than s04 at the same depth, all in the retry lists (155 flops each against 163). It predates the owed vector and the head-time counters, which are added at the foot of the table.

.. list-table::
   :header-rows: 1

   * - group
     - flops
   * - entry arrays, 2 x 54 x 35 (waiting, bank 5, row 18, class 2, age 7, urgent, row hit)
     - 3,780
   * - open-row tables and event registers, 2 x (32 x 19 + 26)
     - 1,268
   * - retry lists, 8 x 155 (head entries, pair and word registers, pointers, wait counter, BIST input and collar)
     - 1,240
   * - pickers, 2 x 271 (ready bits, bank-ready register, group winners, starve counts, rank, holds)
     - 542
   * - admission (granted-tag vector 256, counts 206, accept and retry counters 64, stamp, response, errors)
     - 554
   * - configuration and status crossing
     - 385
   * - header stores, 2 x 185 (write buffer 2 x 53, hold register 46, BIST input and collars)
     - 370
   * - ingress (port register, T2 and T3 stages)
     - 221
   * - command ports, 2 x 82
     - 164
   * - free lists, 2 x 79
     - 158
   * - AHB registers 90, MBIST controller 48, grant ports 22, reset synchronizer 2
     - 162
   * - total in the netlist of run p01
     - 8,844
   * - owed vector
     - 256
   * - head-time counters, 8 x 8
     - 64
   * - total
     - 9,164 of 9,600

The margin is 436 flops (4.5%). Every flop added later comes out of it. Lowering QUEUE_DEPTH gives back 72 flops per step.

Timing budget
-------------

At the slow corner (SS, 0.63 V, 100 C) a ``ck_mc`` stage of the DDR5-6800 grade has this budget. The DDR5-8000 grade's is given in *Speed grades*.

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

The port budgets leave the block part of each cycle after the neighbour's delay. Every port is registered inside the block except ``mesh_req_valid`` into the ready register and ``seqN_cmd_ready`` into the port register's hold and the P2 wait. ``ahb_hrdata`` is the read multiplexer of registered values, selected by the registered address of the data phase.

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

These were the estimated critical stages. Run p01 gives the measured column, at SS after detailed placement and repair, with ideal clocks and placement parasitics. The P3 figure rests on the typical-only macro view, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - stage
     - estimate (ps, logic and wire)
     - run p01
   * - P0: keys of 12 bits and three tree levels
     - 870 to 910
     - worst endpoint ``u_picker_s0.group_key[38]``, slack +115 ps
   * - T1 admission loop with the grant choice
     - 450
     - worst endpoint of the block, ``u_admit.free[13]``, slack +111 ps
   * - P3: slice read to the command port register
     - about 450, with 218 ps of SRAM access before the 10% derate
     - not among the 300 worst ``ck_mc`` paths, so slack above +150 ps
   * - T3: header data across half the strip into the slices
     - 100 to 130 of wire
     - not among the 300 worst ``ck_mc`` paths, so slack above +150 ps

The cell count target is about 50,000. SLVT cells may make at most 35% of the cells, and LVT is not limited. The synthesis of run p01 has 5.5% SLVT cells. The share after the placement repair, which swapped 4,300 cells between thresholds, has not been counted yet.

Speed grades
------------

The block has two speed grades, as a binned part has, and one layout serves both. The DDR5-8000 grade runs the channel at 8000 MT/s, so the DRAM clock is 4,000 MHz and ``ck_mc``, a quarter of it, is 1,000 MHz. A BL16 burst still lasts two ``ck_mc`` cycles, so the rates and the cycle latencies of *Rates and latencies* stand at both grades, and so does every count of cycles that is set by ``ck_mc`` alone (the stamp tick of 16 cycles, the BIST run within 12,000 cycles, the bank-group hold of the picks). What a grade changes is the time that a ``ck_mc`` cycle gives each path, the spacing of a bank group's commands in cycles (*Bank-group hold*), the share of it that the neighbours take at the ports, the power, and every bound that counts ``ck_mc`` cycles across the crossing to ``hclk``.

.. list-table::
   :header-rows: 1

   * - item
     - DDR5-6800
     - DDR5-8000
   * - ``ck_mc``
     - 850 MHz, 1,176.5 ps
     - 1,000 MHz, 1,000 ps
   * - mesh ports, each way (45% of the period)
     - 530 ps
     - 450 ps
   * - sequencer ports, each way (40% of the period)
     - 470 ps
     - 400 ps
   * - AHB-Lite ports, ``hclk`` at 400 MHz
     - 1,250 ps
     - 1,250 ps
   * - macro power for the IR-drop analysis, 256x32 and 64x28
     - 1.5 and 0.8 mW
     - 1.77 and 0.95 mW
   * - sign-off configuration
     - ``signoff/pothole_mcs.toml``
     - ``signoff/pothole_mcs_8000.toml``

Everything else is common to both grades and is not relaxed for either: ``hclk`` at 400 MHz, scan shift at 100 MHz, uncertainty of 35 ps for setup and 8 ps for hold, SS at 0.63 V and 100 C for setup and FF for hold, SLVT at most 35% of the cells, static IR drop at most 3% per rail, the routing layers (signals up to M7), 16 chains of at most 600 flops, the outline of 340.2 x 68.04 um, the pin places and the pin orders of release 1.0.

The DDR5-8000 grade is the tighter one on every path that ``ck_mc`` times: its period is shorter, and each port budget leaves the block less (515 ps against 611.5 ps on the mesh ports, 565 ps against 671.5 ps on the sequencer ports). The hold checks are the same at both grades, since they do not depend on the period. The layout flow therefore times the DDR5-8000 grade only, and the sign-off times the one layout at both. The constraints take the grade from ``SPEED_GRADE`` (6800 or 8000), which each sign-off mode sets; the flow's own reading of the constraints, with none set, is the DDR5-8000 grade.

Where the 1,000 ps go
~~~~~~~~~~~~~~~~~~~~~

At SS a ``ck_mc`` stage of the DDR5-8000 grade has this budget, on the terms of *Timing budget*.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 1,000
   * - setup uncertainty
     - -35.0
   * - OCV, 5% of the remaining 965
     - -48.3
   * - scan flop clock to QN and setup (SDFHx1, LVT)
     - -112
   * - logic and wire
     - 805

We design each stage to 780 ps of logic and wire, which leaves about 25 ps for the clock skew between launch and capture (26 ps over all sinks of layout h01b, less between neighbours) and the OCV on the clock paths that they do not share. That is 167 ps less than the 972 ps of the DDR5-6800 grade, 17% of a stage. No stage is added for it: the admission loop stays one cycle with its update seen by the next request, and every latency of *Rates and latencies* stays as it is (admission 3 cycles against 4, grant 4 against 5). The time comes from sizing and from SLVT cells instead. The block's cells are LVT, and SLVT may take 35% of them, where release 1.0 used 3.7%. No path is made multicycle.

Each class of path has the 805 ps of logic and wire, and a design target of 780 ps, less at the ports. The table gives the worst setup slack of each class at SS and its failing endpoints, from the project's class report (``make timing-classes``, the flow's extracted parasitics, func mode). Layout h01b of release 1.0 was made for the DDR5-6800 grade; timed at the DDR5-8000 grade's constraints it fails 625 of 19,008 endpoints in the sign-off, worst -79.2 ps from ``u_picker_s0.class_rank`` to ``group_key`` (run g00). The first layout made at the DDR5-8000 grade, from release 1.1's RTL with no change, was placed and repaired with ideal clocks and placement parasitics (run g01) and then routed (run g02).

.. list-table::
   :header-rows: 1

   * - class
     - path
     - h01b at 1,000 ps, g00
     - placed, g01
     - routed, g02
   * - admission loop (T1)
     - ``u_admit`` counts, owed, held, granted and free; the header's decision updates the counts that the next request reads, in one cycle
     - -70.1 ps, 368 failing
     - +59.2 ps (from the retry-list heads)
     - +70.9 ps
   * - pickers (P0, P1)
     - entry keys through three tree levels into ``group_key`` and ``group_position``, and the last levels into the pick
     - -93.4 ps, 267 failing
     - +57.6 ps
     - +30.6 ps
   * - grant and token return (F+2, F+3)
     - slot-free events and free lists into the grant choice, ``mesh_gntN``
     - +19.5 ps
     - +49.0 ps (free-list vector)
     - +110.4 ps
   * - retry-list and header reads
     - macro clock to read data (218 ps typical, derated by 10%) and the BIST collar's multiplexer, into the list heads, the wait counters and the P3 command
     - +134.4 ps
     - +62.9 ps (retry-list pointers)
     - +179.3 ps
   * - mesh inputs and outputs
     - after the neighbour's 450 ps, which leaves 515 ps less OCV
     - +85.6 and +259.1 ps
     - met
     - +92.5 and +290.3 ps
   * - sequencer inputs and outputs
     - after the neighbour's 400 ps, which leaves 565 ps less OCV
     - +338.0 and +335.7 ps
     - met
     - +272.5 and +340.9 ps
   * - crossings
     - held configuration into ``ck_mc`` within one ``ck_mc`` period (1,000 ps) and held status into ``hclk`` within one ``hclk`` period
     - +439.6 and +2,273.9 ps
     - met
     - +445.0 and +2,239.6 ps

The release layout g05, built by make from the committed constraints, is byte-equal to g02. The sign-off times it at both corners in every mode with its own extraction: worst setup +39.7 ps at SS and worst hold +8.9 ps at FF at the DDR5-8000 grade, with no failing endpoint (runs g02 and w17). The pickers keep the least slack, as they did at the DDR5-6800 grade. The admission loop, the worst class in h01b, gains the most, since its cones were sized for 1,176.5 ps there.

Port budgets count from the mean clock arrival at the registers, so the clock's insertion delay (about 220 ps at SS in layout h01b) is not taken from the block's share. What the block must keep is its port registers near the mean: within 5% of the period or 30 ps, which is 50 ps at the DDR5-8000 grade against 58.8 ps at the DDR5-6800 grade.

Cells, clock tree and hold
~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis maps to LVT and SLVT cells against the DDR5-8000 grade's constraints, and the placement and tree repairs swap cells to SLVT on the paths that still miss, with the slack margin of the flow (50 ps after placement and the tree). No region or cone is fixed to SLVT by hand: the cones that take it are the ones that the repairs find short of time. In run g02 the driving cells on the 100 worst setup paths of each class are SLVT in these shares: admission 64%, grant 57%, pickers 40%, mesh inputs 34%, macro reads 5%, sequencer ports and mesh outputs 0 to 1%. The first synthesis at the DDR5-8000 grade (run g01, QUEUE_DEPTH = 54) has 50,962 cells, 9,154 of them registers, and 7.8% SLVT; QUEUE_DEPTH stays 54, since no report gives a reason to change it. The routed layout has 11.6% of its standard cells in SLVT (6,766 of 58,196, fill and taps not counted; run g02). The share is checked on the final layout by the layout check against the 35% limit. The picture below shows only the macros and those SLVT cells of layout g05, with the supply pins on M9 (``make picture-slvt``). They sit where the repairs found paths short of time at 1,000 ps: the admission and grant logic at the centre and the entry arrays and pickers of both halves.

.. image:: images/pothole_mcs_slvt.png
   :alt: SLVT cells of layout g05

The ``ck_mc`` tree is built as for release 1.0, without inverters, its skew bounded and its trunk buffered every 60 um; the chains are ordered along it after it is built. Its insertion delay does not enter the port budgets (above). Its skew enters every register-to-register path; in layout h01b it was 26 ps over all sinks at SS.

Hold is checked at FF, where SLVT cells are faster still, so the short paths between neighbouring flops shrink and the tree and global-route repairs pad them with the flow's hold margin of 10 ps. In run g02 the repairs inserted 1,308 hold buffers at the tree and 441 at global route, the same 1,749 in all as layout h01b, and the sign-off's worst hold is +8.9 ps at FF.

Power grid at the DDR5-8000 grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros draw 8 x 1.77 + 8 x 0.95 = 21.8 mW at 1,000 MHz against 18.4 mW at 850 MHz, and the logic's switching power grows with the clock in the same ratio, 1.18, with more leakage where cells are SLVT. Layout h01b drew 73.2 mW with a drop of 2.45% on VDD at the DDR5-6800 grade, so the same grid at 1.18 times the current would drop about 2.9%, inside the 3% limit but with little room. The sign-off's analysis of layout g02 at the DDR5-8000 grade gives 86.3 mW and a static drop of 2.87% on VDD and 2.65% on VSS of the typical corner's 0.7 V (run g02), so the grid of *Power grid* is kept. The margin on VDD is 0.13 points (0.9 mV), so any later change that adds power or takes straps must be judged against it. Against the stricter 18.9 mV that *Power grid* first took from the slow corner's 0.63 V, the 20.1 mV on VDD is 1.2 mV over.

Crossings at the DDR5-8000 grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every bound that counts ``ck_mc`` cycles across the crossing follows from phase counts of both clocks, and ``hclk`` is 2.5 ``ck_mc`` cycles at the DDR5-8000 grade against 2.125 at the DDR5-6800 grade. The counts are those of *Memory BIST* and *Clocks, resets and modes*; the interface states both grades' figures.

.. list-table::
   :header-rows: 1

   * - bound (``ck_mc`` cycles)
     - phase count
     - DDR5-6800, computed and stated
     - DDR5-8000, computed and stated
   * - ``bist_done`` falls after the write of BIST_START
     - 13 ``ck_mc`` + 8 ``hclk``
     - 30.0, 32
     - 33.0, 35
   * - the same, no configuration transfer under way
     - 5 ``ck_mc`` + 1 ``hclk``
     - 7.1, 9
     - 7.5, 9
   * - the BIST wait ends after the write
     - 28 ``ck_mc`` + 28 ``hclk``
     - 87.5, 90
     - 98.0, 100
   * - the same, no configuration transfer under way
     - 20 ``ck_mc`` + 21 ``hclk``
     - 64.6, 65
     - 72.5, 75
   * - poll time-out for a BIST start: the wait and a run of 12,000 cycles
     - 
     - 12,100
     - 12,100
   * - a configuration transfer lands after the register write, behind one already under way
     - 11 ``ck_mc`` + 8 ``hclk``
     - 28.0, 64
     - 31.0, 64
   * - age of the status read over AHB
     - 9 ``ck_mc`` + 11 ``hclk``
     - 32.4, 33
     - 36.5, 37

The minimum reset of 8 ``hclk`` cycles (20 ns) stands, since it is the longer at both grades. The ``bist_mode`` set-up of 4 ``ck_mc`` cycles before a start is a synchronizer count in ``ck_mc`` and stands too.

The bench judges each grade from the period it runs at. It takes each bound above from its phase count at the measured ``ck_mc`` and ``hclk`` periods, rounded up to whole ``ck_mc`` edges, which gives 31, 8, 88 and 65 cycles and a status age of 33 at the DDR5-6800 grade and 33, 8, 98 and 73 cycles and 37 at the DDR5-8000 grade. Each is the stated figure or tighter. The bench of release 1.1 checked 31, 8 and 88 cycles and a status window of 64 cycles at both grades, so at the DDR5-6800 grade no bound is looser than before, and at the DDR5-8000 grade only the wait's 98 is above the old 88, which a correct design could exceed at that period. The bench counts a read at the ``hclk`` edge that ends its data phase, one ``hclk`` cycle after the registers it shows were loaded. That cycle is left out of the rounding because in simulation every synchronizer on these paths passes within two receiving cycles, where the counts allow three, so a bench that modelled metastability would need the stated figures instead. Its runs measured at most 21 and 24 cycles for the fall of ``bist_done``, 58 and 70 for the wait, and a status age of 25 and 29, at the two grades (run b03). Each bound fails on a planted late start, late end of the wait or late status copy at both grades (``make bench-faults``).

Slot and layout
~~~~~~~~~~~~~~~

The block keeps its slot on the die: the outline, the pin places and both pin orders of release 1.0 stay, and the sign-off's frozen check compares the final layout's outline, ports, pins and pin order with those of release 1.0's final layout, from a copy of its outline, rows, pins and macros in ``views/release_1_0/``. The LEF abstract of the new layout is byte-equal to release 1.0's. The macros stay in their slots, since the reads out of them keep the most slack of any ``ck_mc`` class (+179 ps in run g02) and no other class is short of room. The east 16 um of the strip are the mirror of the west end's control region, which the outline keeps. The placer puts only buffers and fill there, since no unit of subchannel 1 has a reason to move east of its retry lists, and every class meets its budget without it. The strip stays as spare rows for hold buffers and a later functional ECO, as the fill sites served ECO 1.

Power recovery
--------------

Release 2.0 draws 86.25 mW at the DDR5-8000 grade and 73.60 mW at the DDR5-6800 grade on the workload at TT. The project's power report (``make power-report``, ``scripts/power_report.py``) reads the sign-off's own power and IR output of a run and splits it by group, unit, register bank and macro. Run q01 gives it for layout g05 at both grades.

.. list-table::
   :header-rows: 1

   * - group (run q01, layout g05)
     - DDR5-8000 (mW)
     - DDR5-6800 (mW)
   * - macros, the specification's figure
     - 21.76
     - 18.40
   * - macros, clock pin (1.345 pJ on each edge of the 16 pins)
     - 43.04
     - 36.60
   * - macros, other pins and leakage
     - 2.19
     - 2.17
   * - registers clocked in every cycle (6,456)
     - 8.83
     - 7.54
   * - registers behind the entry arrays' gates (2,700) and the 108 gates
     - 0.36
     - 0.31
   * - clock tree buffers
     - 4.12
     - 3.52
   * - other logic
     - 5.94
     - 5.07
   * - outside the macros
     - 19.26
     - 16.43

Leakage is 2.21 mW, of which 2.06 mW is in the macros. The eight retry-list macros are clocked in every cycle and see no other pin change in the workload window, since no request is refused there. The eight header slices are read or written in every cycle. Of the registers that are clocked in every cycle, the open-row tables (1,152 flops, 1.45 mW at DDR5-8000), the retry lists (1,224 flops, 1.55 mW) and the configuration crossing (387 flops, 0.35 mW) hold their values in most cycles of the workload.

Clock gates
~~~~~~~~~~~

Each new gate is an ``mcs_clock_gate``. Its enable is taken from registers, never from the decision of the admission loop or the pickers, because the gate samples its enable at the gate's own clock pin, which the tree reaches ahead of the registers behind it. Every gate is open while the reset of its domain is asserted, so every register behind it takes its reset value at the synchronous reset. Each register keeps its release 2.0 load condition behind the gate, so an edge that the gate lets through loads only what release 2.0 loaded at that edge. The crossing's data hold registers therefore load only at their launch, never during a reset, as the hold rule of *Clocks, resets and modes* requires, and the open-row rows, which have no load condition of their own besides the bank's event, load the event's row at an open edge and are read only once their bank is opened again. A gate on registers has ``scan_en`` as its test enable, so it is open in shift. A macro gate has its test enable tied low, because under ``test_mode`` the wrappers bypass the read data and a macro holds no scan state.

.. list-table::
   :header-rows: 1

   * - gate
     - registers or pins behind it
     - enable (each ORed with the domain's reset)
     - func
     - mbist
     - budget class
   * - macro clock, in each wrapper (16)
     - the macro's clock pin
     - the collar's macro chip enable, functional or BIST
     - open in each read or write cycle; a retry-list macro is stopped while its list is empty
     - open in each March step that accesses the macro
     - gate enables
   * - open-row bank, in each open-row table (2 x 32)
     - the 18 row flops of one bank
     - an event that opens that bank (``evt_valid``, ``evt_act`` and not ``evt_all``, ``evt_bank``)
     - open in the cycle after an activate to the bank
     - closed (no events)
     - gate enables
   * - open-bank flags, in each open-row table (2)
     - the 32 open flags
     - ``evt_valid``
     - open in the cycle after each sequencer event
     - closed
     - gate enables
   * - retry list, in each list (8)
     - the list's own registers: 5 head entries, head count, wait counter, pair and word registers, both pointers, the landing flag and the BIST input register (149 flops); the four flops of the macro's BIST collar (compare, expected background and sticky fail) stay on the clock, since the last compare of a March element comes after the broadcast has settled
     - the list is not empty (head count, pair, word write, pointers unequal or a refill landing), or a request of the list's subchannel and class is in T1, or the BIST broadcast differs from the list's BIST input register
     - open while the list holds entries and in each cycle in which a request of its class and subchannel is in admission
     - open while the broadcast changes
     - gate enables
   * - status snapshot, ``ck_mc`` side of the crossing (1)
     - the 102 snapshot flops
     - the status launch
     - open once per status round trip
     - as in func
     - crossings
   * - configuration copies, ``ck_mc`` side (1)
     - ``cfg_valid``, ``cfg_resv``, ``cfg_prio``, ``cfg_shift`` (81 flops)
     - the configuration capture
     - open once per configuration transfer
     - as in func
     - crossings
   * - held configuration, ``hclk`` side (1)
     - the 81 held flops
     - the configuration launch
     - open once per configuration transfer
     - as in func
     - crossings (``hclk``)
   * - status copy, ``hclk`` side (1)
     - the 97 copy flops
     - the status capture
     - open once per status round trip
     - as in func
     - crossings (``hclk``)

The ``ck_mc`` gates open during a reset of ``mc_rst_n``, through its synchronized copy ``rst_n``, and the ``hclk`` gates during ``hresetn``. A reset of ``hresetn`` alone leaves the ``ck_mc`` gates on their enables, and the reset values reach the ``ck_mc`` copies through a configuration transfer, as *Resets* gives.

The retry-list gate rests on the list's own update rule. While the list is empty, no refill is under way and no request of its subchannel and class is in T1, nothing can be pushed (a push needs a refusal of such a request), nothing can be popped (a grant needs a head), and every register would load its own value, so stopping the clock changes no output. The wait counter is cleared in the edge at which the head becomes empty, which the gate lets through because the head was valid, and it counts stamp ticks only while the head is valid, so it is 0 in every cycle in which the gate can be shut. A new head's wait starts from its own stamp, and the saturated value 255 carries over only to a head that follows a saturated one. The BIST input register loads the broadcast in every cycle, so it needs a new edge only when the broadcast differs from it. A proof compares the gated list with the same list clocked in every cycle, at its outputs and macro pins from reset, with a push only from a request in T1 (``make gate-proofs``). Leaving the request term or the broadcast term out of the enable makes it fail (``make gate-proofs-fault``).

Registers that stay on mux enables, with the reason:

.. list-table::
   :header-rows: 1

   * - registers
     - reason
   * - granted-tag and owed-tag vectors, counts, held and owed (``mcs_admit``)
     - the enables come out of the single-cycle admission loop
   * - ready bits, group keys, winners, starve counts (pickers)
     - the enables come out of the pickers
   * - entry ages, urgent and row-hit bits
     - they load at every allocation and row event, which is nearly every cycle of the workload
   * - ingress stages, header write buffers and hold registers, command ports
     - they load in every cycle of the workload
   * - sequencer event register of each open-row table (24 flops)
     - it loads from the sequencer pins, so an enable would be a port path into a gate, for 0.05 mW
   * - BIST input registers of the header stores, MBIST controller, AHB registers
     - 0.05 mW or less each

A bank or macro whose enable cannot be timed at 1,000 ps with the margin of *Where the 1,000 ps go* stays ungated, and this section then names the path. The enables form a budget class of their own, the gate enables: each has the 805 ps of logic and wire less the gate's lead on the registers behind it and the gate's setup, which is about 600 ps at SS for the deepest gate. Each enable above is a few levels of logic from registers: the bank decode of the open-row table, the empty test of a list (an 8-bit compare of the pointers) with the request decode from the port register, the handshake terms of the crossing, and the collar's chip-enable multiplexer behind the list's refill start or the header store's port schedule. The gate's setup is taken at its clock pin, which the tree reaches ahead of the registers by the gate's delay and the tree below it (60 to 170 ps at SS).

The layout flow takes an ungated macro's clock pin off the tree before it is built and hangs it on the net one level above the nearest register leaf afterwards, because the tree builder would otherwise give the macros a tree of their own, clocked well ahead of the registers. A gated macro stays on the tree instead: the builder sees its gate as a sink, balances the branch behind the gate with the registers, and buffers the gate's output to the 25 fF pin within the tree's slew aim of 40 ps, where ICGx1 alone would give about 355 ps at SS. The gate and its buffer are placed by the placer and the tree builder like the other clock cells. A first layout that hung each gate by hand two levels above the nearest leaf, with a BUFx8 beside the pin, clocked the macros up to 40 ps after the registers at SS and left a skew of 60 ps (run l04); on the tree the macros arrive among the registers and the skew is 26 ps, as in release 2.0 (run l05). The register gates are placed with the logic, and the tree builder balances the registers behind them with the others.

Power grid at the header columns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The static drop of release 2.0 at the DDR5-8000 grade is local. On VDD it is 20.1 mV and 19.7 mV at the first header slice of each subchannel and 12.2 to 17.9 mV at the other six slices, at most 4.3 mV at the retry-list macros and at most 7.0 mV at any cell. On VSS it is 18.6 mV at worst, also at a header slice (run q01). The header slices stay busy in every cycle, so the gates do not lower it. The straps and vias that feed the two header columns are strengthened in ``flow/pdn.tcl``, which finds the columns from the placed 64x28 macros. M8, M9 and the block's supply pins stay as they are, so the chip's grid connects as before and the LEF abstract of release 1.0 stands.

The release 2.0 grid gave most slices one M6 strap of each net, since the core's M6 pitch of 5.4 um is close to a slice's height, so a slice's 5.4 mA at DDR5-8000 went through seven two-cut vias from M5 to M6 (7.5 mV on one via at slice 0 of subchannel 1), and each column had one M7 strap of each net. With three M6 straps a slice and M7 at 2.7 um over each column (*Power grid*), the worst drop at DDR5-8000 is 8.3 mV on VDD and 8.1 mV on VSS, and 7.1 and 6.9 mV at DDR5-6800 (runs w27 and w28). The added straps take M6 tracks over the columns, where the west half's wires cross to the centre, so global routing keeps 10% of M6 rather than 15% (run l12).

Targets
~~~~~~~

All figures are the sign-off's, at TT on the same workload window.

.. list-table::
   :header-rows: 1

   * - figure
     - DDR5-8000
     - DDR5-6800
   * - ``power_mw``, at least 20% below release 2.0's 86.25 and 73.60 mW (69.0 and 58.88)
     - at most 69.0 mW
     - at most 58.9 mW
   * - ``power_mw`` less ``macro_power_mw``, the gates' own power counted, at least 10% below release 2.0's 19.25 and 16.43 mW (17.33 and 14.79)
     - at most 17.3 mW
     - at most 14.8 mW
   * - ``leakage_power_mw``
     - at most 2.21 mW
     - at most 2.21 mW
   * - static drop on each rail
     - at most 18.9 mV
     - at most 17.2 mV

The bounds are the sign-off's figures rounded as stated, and the release's table gives each result to two decimals against the exact share. The drop bound at the DDR5-8000 grade is 3% of the slow corner's 0.63 V, which *Power grid* took first. At the DDR5-6800 grade it is release 2.0's own 17.2 mV, so the drop may not grow there.

From run q01 the estimate is about 21.5 and 18.3 mW less in the retry-list macros' clock pins, and about 1.3, 1.3 and 0.3 mW less in the open-row tables, the retry lists and the crossing at DDR5-8000 (1.1, 1.1 and 0.25 mW at DDR5-6800), before the smaller clock tree and the gates' own power. Every other target of both grades stands, with the worst setup at DDR5-8000 at least +25 ps at SS.

Release 2.1's layout l12 draws 60.56 and 51.74 mW at the two grades, 15.10 and 12.87 mW outside the macros, with 2.162 mW of leakage and a worst drop of 8.3 and 7.1 mV (runs w27 and w28). In layout l07 the repairs had left 8,331 SLVT cells and the leakage was 2.229 mW, over the target, so the flow now gives each SLVT cell with more than 40 ps of setup slack back to its LVT twin after the repairs at global route. In l12 8,035 of 9,930 go back and 1,895 stay SLVT. The worst setup at DDR5-8000 is +42.6 ps at SS.

The function is release 2.0's, and so is the bench. The gates are covered by the bench's twelve runs on the RTL and on both netlists, by the proof of the gated retry list, by directed reset checks of each gated unit (``make gate-reset``), which start from an unknown state, see every gate pass each edge while its reset is asserted, and reset each unit while it holds state (a list with head, pair and macro entries, open banks, loaded configuration copies), by the four-state check of the block's outputs after reset, by scan shift through every chain, by the project's clock slew check at every pin of the tree, and by a report of each gate's enable slack at both grades.

Floorplan
---------

The block is a 5:1 strip. Subchannel 0 is in the west half as the mirror image of subchannel 1 in the east half, the front end is at the centre, and the control and test logic is at the west end. ``flow/floorplan.py`` derives the outline, the macro slots and the pin positions from the netlist and the pin order files. The placed layout is drawn in ``doc/images/pothole_mcs_place.png``.

::

   north: mesh pins, ck_mc and mc_rst_n at the centre
   +------+---------------------+---------+-----------+---------+-----------+---------+---------------------+------+
   | AHB  | RL   RL   RL   RL   |         |           | ingress |           |         |   RL   RL   RL   RL | east |
   | CDC  |                     | entry   |           | admit   |           | entry   |                     | rows |
   | MBIST| rows under the      | array,  | HS column | lists   | HS column | array,  |      rows under the |      |
   | scan | retry lists         | picker  | cmd out   | grant   | cmd out   | picker  |         retry lists |      |
   +------+---------------------+---------+-----------+---------+-----------+---------+---------------------+------+
   south: seq0 events and bank ready west of its header column, seq0 commands east of it, seq1 mirrored

The macros and pins are fixed by the generator, and the logic is placed by the timing-driven placer without regions, so the drawing shows where the data flow draws it. The slots along each half, from the centre outward, are fixed in the generator.

.. list-table::
   :header-rows: 1

   * - slot
     - width (um)
     - holds
   * - centre
     - 2 x 20
     - ingress, admission, list heads, grant
   * - header slot
     - 25
     - header column (14.63 um) and its pin channel
   * - middle region
     - 33.6 (measured)
     - entry array, row-hit tracker, picker
   * - retry slots
     - 4 x 18
     - one 8.36 um macro and its pin channel each
   * - end region
     - 16
     - AHB, crossing, MBIST and scan at the west end, spare rows at the east end

Area
~~~~

The core is sized from the scan-swapped cell area plus the macros at 52% utilization. The die is 5:1 with a margin of 2.16 um to the core, and the core height is taken on the row-pair grid nearest that utilization. These are the figures of the first placement, run p01 at commit 7085580.

.. list-table::
   :header-rows: 1

   * - item
     - um2
   * - standard cells after the scan swap
     - 7,507
   * - 8 retry-list macros (8.36 x 42.0) and 8 header slices (14.63 x 6.0)
     - 3,511
   * - needed core, (7,507 + 3,511) / 0.52
     - 21,188
   * - core, 333.18 x 63.18 um
     - 21,050 (52.3%, 52.9% with the tap cells)
   * - die, 337.5 x 67.5 um
     - 22,781
   * - pin channels, 8 x 9.64 x 42 and 2 x 10.37 x 24
     - 3,737
   * - halos of 1.08 um outside the channels
     - about 530
   * - free area for cells
     - 13,272
   * - starting cell density in the free area
     - 56.6%
   * - utilization after placement and repair
     - 54.3%

The free area must also take the clock tree, repair buffers and hold buffers on the macro inputs. The 16 macros have 616 data and control inputs. The placement repair of run p01 inserted 70 hold buffers with ideal clocks.

The RTL of the freeze has 9,152 flops and 7,542 um2 of cells after the scan swap. Its floorplan (run f16) has a core of 335.88 x 63.72 um (21,402 um2) and a die of 340.2 x 68.04 um (23,147 um2), at 51.6% utilization of cells and macros and 52.2% with the taps. The tree step inserted 2,537 hold buffers and the repair at global route 1,177 more, and the routed layout stands at 55.7%, 58,738 cells without fill.

Macros
~~~~~~

All macro pins are on the left edge on M4. For the 256x32 that is the 42 um long edge, for the 64x28 the 6 um short edge.

.. list-table::
   :header-rows: 1

   * - macros
     - placement (run p01)
     - orientation
   * - retry lists (``u_retry_list_s<S>c<C>/u_sram/u_macro``)
     - four per half, flush with the north edge in the outer part of each half, at x = 18.1 to 80.5 um in the west half, pin channels of 9.64 um
     - pins toward the centre, MY in the west half and R0 in the east half
   * - header slices (``u_header_store_s<S>/u_slice<K>/u_sram/u_macro``)
     - four per half stacked into one 24 um column flush with the south edge, at x = 123.8 um in the west half and 199.1 um in the east half, pin channel of 10.37 um, no retry list above
     - pins toward the centre, MY in the west half and R0 in the east half

A header column cannot sit under a retry list, because 42 um and 24 um do not fit one above the other in 63 um (item 9). Rows are cut 1.08 um around every macro. The FIFO control and head flops of the retry lists are at the centre, not beside the macros.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - layer and pitch
   * - north, x = 151.1 to 186.4 um at the centre
     - ``mesh_*``, ``ck_mc``, ``mc_rst_n``
     - 148
     - M5, 0.24 um
   * - south, beside each header column
     - ``seqN_*``
     - 132 per subchannel
     - M5, 0.336 um
   * - west
     - ``hclk``, ``hresetn``, ``ahb_*``, ``test_mode``, ``scan_en``, ``bist_mode``, ``scan_*``, ``bist_*``
     - 129
     - M4, 0.432 um

The mesh pins sit over the centre, where the ingress and admission logic is, with ``ck_mc`` and ``mc_rst_n`` in the middle of them. Each subchannel's command pins sit on the centre side of its header column, because the command is built from the slice read data, and its event and bank-ready pins on the outer side. The orders are written in ``flow/pins`` for the neighbours, and the floorplan check holds the placed pins to them.

Pin channels are soft blockages on the pin side of each macro, at least 8 um wide, which take buffers only. Signals that cross half the strip get a register stage where they leave the centre (header write data, slot-free events, retry pushes, grant data, configuration and the BIST broadcast). The BIST start's acceptance is the exception: ``mesh_req_ready`` and ``pipe_busy`` reach it in ``mcs_mbist_ctrl``, and ``busy`` and ``mode_synced`` reach the ready register, in one cycle, because a register there would let a header taken at the last open edge pass the count (*Memory BIST*). The class report (``make timing-classes``) times them as a class of its own, ``bist_start``: on layout l14 it has +181.9 ps of setup at SS at the DDR5-8000 grade, +358.4 ps at the DDR5-6800 grade, and +43.9 ps of hold at FF, with the flow's parasitics.

Power grid
~~~~~~~~~~

Signals route on M2 to M7. The grid of ``flow/pdn.tcl`` uses these layers.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - 
     - 0.018
     - 0.54
     - standard-cell rails
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps over the core
   * - M5 over each macro
     - vertical
     - 0.12
     - 2.16
     - picks up the macro's M4 supply bars
   * - M6 over each header slice
     - horizontal
     - 0.288
     - 2.16
     - three straps of each net per slice, joined to M7 (release 2.1)
   * - M7 over each header column
     - vertical
     - 0.544
     - 2.7
     - a quarter of the core's pitch over the whole core height, so that every slice reaches M8 of both nets (release 2.1)
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps over the core
   * - M7
     - vertical
     - 0.544
     - 10.8
     - joins M6 to M8, which both run horizontally
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - top grid
   * - M9
     - vertical
     - 1.6
     - 21.6
     - top grid and the block's supply pins

The via arrays between M6 and M7 are given a cut pitch of 0.078 um and those between M8 and M9 0.114 um, because the default arrays break the kit's cut spacing.

The grid above is the one built in run p01 at commit 7085580. The static IR drop must stay within 3% of the supply on each rail, measured from the supply pins on M9. The sign-off measures it at the typical corner, whose supply is 0.7 V, so the limit is 21.0 mV. This plan first took 3% of the slow corner's 0.63 V, 18.9 mV for VDD and for VSS, and shares that stricter figure out below. Layout h01b met it at the DDR5-6800 grade (17.1 mV), and the first layout made at the DDR5-8000 grade does not (20.1 mV on VDD, run g02), though it meets the limit that the sign-off applies. The block is flat, so the whole 3% belongs to it. We share it out between the grid levels.

.. list-table::
   :header-rows: 1

   * - level
     - share of the drop (mV)
   * - M7 to M9 top grid
     - 4.0
   * - M5 and M6 straps and their vias
     - 7.0
   * - M1 and M2 rails and the via stacks to M5
     - 7.9

The macros take 1.5 mW per 256x32 and 0.8 mW per 64x28, which is 18.4 mW for the 16, or 29.2 mA at 0.63 V. A retry list draws 2.4 mA and a header column of four slices 5.1 mA in 24 um, which is the densest load on the straps. At the DDR5-8000 grade the macros take 1.77 and 0.95 mW, 21.8 mW or 34.5 mA for the 16, a retry list 2.8 mA and a header column 6.0 mA. A hand estimate of the grid at 5 uW/um2 of logic power plus these macro loads gives a worst drop of 6.5 mV (1.0%) against the 18.9 mV budget. It was an estimate only. The sign-off's static analysis of the routed layouts gives 2.45% on VDD for layout h01b at the DDR5-6800 grade (run w12) and 2.87% for the first layout made at the DDR5-8000 grade (run g02), so the logic's share is far larger than the hand estimate took.

Sizing
------

QUEUE_DEPTH is between 48 and 64 entries per subchannel. The first synthesis at QUEUE_DEPTH = 64 gave 54,579 cells and 9,628 flops (run s01 at commit 6c5ebe5), which is 9% over the cell target and 28 flops over the chain room. Trial syntheses at 56, 55, 54 and 52 (runs s02 to s05) gave 50,629, 50,330, 49,739 and 48,771 cells. QUEUE_DEPTH = 54 comes nearest 50,000 and is the default. The macros stay 64 deep at every depth. The peak rate holds at any depth in that range, while the share of row hits falls with the depth, because fewer entries wait for the picker to find hits among.

RTL freeze
----------

The RTL is frozen at commit 8eeaeae, after the first whole sign-off pass (runs w01 to w04, recorded in ``runs/``). That pass made two changes to the RTL: the admission counters add their one-bit events (065b09a), which keeps ``hresetn`` at three loads, and the reset synchronizer's test bypass became two named AND terms (8eeaeae), so that the raw reset reaches only the synchronizer in functional mode. The outline frozen with it is 340.2 x 68.04 um, a die area of 23,147 um2. From the freeze on, an RTL change needs a reason from a report, a review or a failing test, and CI runs coverage with the bench.

Reference model
---------------

A cycle-level Python model of the port behaviour follows this specification, including the picker timing and the ready rule above. Its self-test runs six hand-derived cases: a refusal into an empty list in the cycle in which a slot frees, a stale token and a duplicate resend, a reservation moved between classes at a full queue, a second copy of an owed tag, three capped lists granted from the round-robin pointer, and a head after a saturated wait. It is compared with the RTL at the ports, edge by edge, on three bench runs and a directed run (``make model-compare``). The model leaves out the AHB registers, the crossing of configuration and status, memory BIST and the ERROR and STATUS registers, and it keeps each retry list as a queue without the head flops, pair register and macro behind it. Of the header store it keeps only the write-buffer count that the ready rule needs.

Model checking
--------------

The retry-token protocol was model-checked in Murphi before the RTL of ``mcs_admit``, ``mcs_retry_list`` and ``mcs_grant`` was written, at the smallest size at which requests collide. ``make model`` runs both models in about 73 s, and ``make model-faults`` applies 27 patches that each break one rule and checks that the model catches each of them.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - time
   * - mesh_messages
     - 3 tags, 2 classes, one subchannel, depth 2, lists 3 deep, one optional ``ck_mc`` reset (which drops or keeps a request held at the port), one duplicate resend, up to two reservation writes
     - 972,494
     - 26 to 33 s
   * - admit_pipeline
     - one rule per cycle, 4 tags, 2 classes, depth 3, a list with two head entries, pair register, word write register, one macro word, read register, grant first, picks two cycles apart, slot-free register
     - 97,008
     - 14 to 17 s

Depth 3 is the smallest depth at which an accept, a grant and a freed slot hit the free count in one cycle.

- mesh_messages models the messages between the requesters and the block (request, accept, retry, grant and resend with token). A message that a state does not expect is an error. It checks that a held slot is used only by a token of its tag and class, that the counts stay in range and agree, that tokens are granted in the order of the refusals within a class, freedom from deadlock, and per-requester liveness (from every state a state in which the requester is served can be reached, with no fairness assumed).
- admit_pipeline models the admission pipeline cycle by cycle, with its counts, the retry list with its head flops and the push latency of the macro part, the grant decided first from registered state, issue, the granted-tag record and reservation writes in any cycle. It checks the same count invariants and liveness, and a bounded wait: a list with room goes at most 2 cycles without a grant (a bound of 1 fails).

The models leave out the second subchannel, classes 2 and 3, aging (the arbiter's choice is left free), the picker order, AHB, the crossing and ``hresetn``. The message model has no pipeline timing and caps its channels at 3 messages. The pipeline model has no resets, stale tokens or duplicates, keeps ready high, folds T3 and T4, and does not reach a read-write conflict on the list macro, which needs six tags in one list.

The models fixed these points of the design.

- A grant reaches ``mesh_gntN`` at least a cycle after its retry response.
- The first token of a tag after its grant takes the held slot.
- A refusal goes straight to the head only when the head has room after this cycle's grant and the pair, word write, macro and read registers are empty.
- A lone entry in the pair register moves to the head when nothing older is behind it.
- A refill read starts when the head falls below one word and a word waits in the macro, and a word write has the port first.
- The head holds at least one word. With one head entry the grant path needed 6 cycles.
- free = QUEUE_DEPTH minus the sum of occ.
- The ERROR register is in ``hclk`` and survives a ``ck_mc`` reset.

The message model found a double grant of one tag (M1). A stale token held at the port across a ``ck_mc`` reset and then refused, together with a reused tag, left two copies of one tag in the lists, and the arbiter granted the tag twice while its record was set. The first fix, a per-head flag, was replaced by the owed vector and its one-copy rule described above.

Each counterexample became a test in the same_cycle and tokens runs:

- grants in the order B, C, D, E
- the third of three refusals granted within 5 cycles of two freed slots
- the grant winning the last entry over a new request of another class
- a refusal into an empty list in the cycle its slot frees
- a head word popped while the next word is written
- a reset with a resend held at the port, followed by reuse of its tag
- a duplicate copy of a waiting tag
- a tag reused after a reset with tags owed

Both models now follow the one-copy rule of the owed vector, which replaced the head flag. With it, mesh_messages explores 1,526,754 states in 76 s and admit_pipeline 267,768 states in 76 s, and all 31 fault patches are caught (make model-faults, about 18 minutes). The message model gained a cut-down second subchannel (one class, depth 1) for the reused-tag case. Full traffic in both subchannels reached about 46 million states and was cut, so same-cycle grants in both subchannels are checked as two grants in a row. The figures above are from the models before that change.
