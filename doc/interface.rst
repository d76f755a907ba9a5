Interface of POTHOLE-MCS
========================

POTHOLE-MCS schedules the requests of one DDR5 channel. It takes request headers from the mesh crosspoint, answers each with an accept or a retry, grants tokens to refused requesters when slots free, and sends column commands to the DDR5 command sequencer of each subchannel. Software sets the QoS reservations, the class priorities and memory BIST over AHB-Lite.

This document gives what is seen at the ports and registers. Cycle numbers count rising edges of ``ck_mc``. A transfer "in cycle n" has its valid and ready high during cycle n and is sampled at the rising edge that ends it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - use
   * - ``ck_mc``
     - in
     - scheduler clock, a quarter of the DRAM clock: 850 MHz (1,176.5 ps) at the DDR5-6800 grade and 1,000 MHz (1,000 ps) at the DDR5-8000 grade
   * - ``mc_rst_n``
     - in
     - ck_mc domain reset, active low, asynchronous at the pin and synchronized inside
   * - ``hclk``
     - in
     - 400 MHz AHB-Lite clock, asynchronous to ``ck_mc``
   * - ``hresetn``
     - in
     - hclk domain reset, active low, released in step with ``hclk`` as AHB-Lite requires

Each reset must be held low for at least 16 ``ck_mc`` cycles and 8 ``hclk`` cycles, whichever is longer. Both clocks must run during a reset.

The block is one design at two speed grades, which differ only in the ``ck_mc`` period and in the share of it that the neighbours take at the mesh and sequencer ports (45% and 40% of the period at both grades). Every rate and latency in ``ck_mc`` cycles is the same at both. The bounds that count ``ck_mc`` cycles across the crossing to ``hclk`` are given for each grade where they are stated.

A ck_mc reset alone is a channel reset. The block drops ``mesh_req_ready`` and every valid output no later than the fourth ``ck_mc`` edge after ``mc_rst_n`` falls, and from then on takes no transfer until the reset has ended. It flushes the queues, the retry lists, every count and the granted-tag record. The crosspoint must drop all tags outstanding on this channel with it. After release the ck_mc copies of the configuration are loaded again from the AHB registers, and only then does ``mesh_req_ready`` rise, within 64 ``ck_mc`` cycles of the release. The AHB registers keep their values.

An hreset alone returns the AHB registers to their defaults. The block keeps scheduling under the values it holds until the defaults have been transferred to ck_mc, which completes within 64 ``ck_mc`` cycles of the release. ``ahb_hreadyout`` is high during the reset, and a transfer may start in the first ``hclk`` cycle after ``hresetn`` rises.

Mesh crosspoint (north edge)
----------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``mesh_req_valid``, ``mesh_req_ready``
     - in, out
     - 1, 1
     - request handshake
   * - ``mesh_req_hdr``
     - in
     - 112
     - request header
   * - ``mesh_rsp_valid``, ``mesh_rsp_retry``
     - out
     - 1, 1
     - one response per taken header, retry = 1 when refused
   * - ``mesh_rsp_tag``
     - out
     - 8
     - tag of the answered header
   * - ``mesh_gnt0_valid``, ``mesh_gnt0_tag``, ``mesh_gnt0_class``
     - out
     - 1, 8, 2
     - token grant for subchannel 0
   * - ``mesh_gnt1_valid``, ``mesh_gnt1_tag``, ``mesh_gnt1_class``
     - out
     - 1, 8, 2
     - token grant for subchannel 1

The response and the grant channels have no ready. The crosspoint must sink one response and one grant on each grant channel in every cycle.

Request header
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - use in the block
   * - [3:0]
     - opcode
     - stored and sent in the command, not interpreted
   * - [5:4]
     - class
     - QoS class 0 to 3, selects the reservation and the retry list
   * - [6]
     - token
     - 1 on a resend after a grant
   * - [7]
     - subchannel
     - 0 or 1
   * - [9:8]
     - bank
     - kept in the entry, sent in the command
   * - [12:10]
     - bank group
     - kept in the entry, sent in the command
   * - [30:13]
     - row
     - kept in the entry for row-hit tracking, sent in the command
   * - [41:31]
     - column
     - stored and sent in the command
   * - [49:42]
     - source node
     - stored and sent in the command
   * - [57:50]
     - tag
     - returned in the response and the grant, sent in the command
   * - [72:58]
     - sideband
     - stored and sent in the command unchanged
   * - [111:73]
     - reserved
     - must be zero, ignored and not stored

The bank index of a request is header [12:8], that is {bank group, bank}, 0 to 31. It selects the bit of ``seqN_bank_ready`` and matches ``seqN_evt_bank``.

Admission
~~~~~~~~~

A header is taken in cycle T0 when ``mesh_req_valid`` and ``mesh_req_ready`` are both high. Once ``mesh_req_valid`` is high, the crosspoint holds it and the header unchanged until the header is taken, and withdraws it only during a ck_mc reset. The response for it is in cycle T0 + 2 (``mesh_rsp_valid`` = 1 with its tag), and responses come in the order of the taken headers. An accepted request can be picked from cycle T0 + 4.

The block keeps these counts for each subchannel s and class c, and a free count per subchannel:

- occ[s][c], entries in use or held for a granted token
- held[s][c], granted tokens whose resend has not arrived
- owed[s][c], refused requests waiting in the retry list
- free[s], entries neither in use nor held, starting at QUEUE_DEPTH

In each cycle the grant is decided first, from the state at the start of the cycle. A request in its admission cycle (T0 + 1) is then judged as follows.

- A resend (token = 1) whose tag has a grant on record and whose held[s][c] is above zero is accepted. held[s][c] falls by one and the record is cleared. occ and free do not change, since the grant already counted them.
- Any other request is a new request. If it carries token = 1 (a stale or duplicate token, or a resend with no held slot in its class), it also sets ERROR.STALE_TOKEN of its subchannel and clears the record of its tag.
- A new request is accepted when occ[s][c] < RESV[s][c], owed[s][c] = 0 and free[s] minus the grants of this cycle in subchannel s is at least one. occ and free then change by one each.
- Otherwise it is refused (retry = 1) and joins the tail of retry list (s, c) with its tag, and owed[s][c] rises by one.
- A refused request whose tag already waits in a retry list or has a grant on record is answered with retry = 1 but is not logged, and sets ERROR.STALE_TOKEN of its subchannel. So one tag is never in the lists twice, and never granted twice. Only a crosspoint that breaks the tag rule meets this case.
- A refusal into a list that holds 512 entries is answered with retry = 1, is not logged, and sets ERROR.LIST_OVERFLOW of its subchannel.

The owed rule keeps a new request from passing requesters that already wait in its class. A reservation may be lowered below occ. Nothing is evicted, and new requests of that class are refused until occ falls below it. The reservations of a subchannel may add up to more than QUEUE_DEPTH, because the free count governs.

``mesh_req_ready`` is a registered output. It is low during and after reset until the configuration is loaded, while ``bist_mode`` = 1, and during a BIST run, from the cycle in which the start is accepted through the first cycle with ``bist_done`` = 1, or until a ``ck_mc`` reset ends the run. The pin reaches it through a two-flop synchronizer in ``ck_mc``, so ready takes a change of ``bist_mode`` at the third rising ``ck_mc`` edge after the change, or at the third or fourth when the change falls in the setup and hold window of the first edge. Until then it follows the pin's old value, and a header can still be taken at that edge. It also falls while a subchannel's header write buffer could fill: ready is high in a cycle only if, for both subchannels, the headers held in that subchannel's write buffer plus the headers taken for it and not yet written or buffered were at most 3 at the end of the previous cycle. The header in its admission cycle (T0 + 1) counts toward this whether or not it is accepted, so a refused header can keep ready low in the cycle after its admission. Under traffic that alternates between the subchannels ready stays high.

Decision timing
~~~~~~~~~~~~~~~

These rules fix the cycle in which each event counts, so that a model of the counts can follow the block exactly.

- The admission of a header taken in cycle T0 is decided in cycle T0 + 1, and its response shows in T0 + 2.
- A grant shown on ``mesh_gntN`` in cycle G + 1 was decided in cycle G, ahead of the admissions of cycle G.
- A refusal decided in cycle D makes its list non-empty for grants from cycle D + 1.
- A command taken at ``seqN`` in cycle F lowers occ and raises free for the decisions of cycle F + 3 and later.
- The stamp counter is zero in the cycle in which ``mesh_req_ready`` first rises after a ck_mc reset, and advances by one every 16 cycles from then.
- A configuration transfer lands in one cycle, at most 64 cycles after the register write, and counts for the decisions of that cycle.

Grants
~~~~~~

A class (s, c) is eligible in a cycle when its retry list is not empty, occ[s][c] < RESV[s][c] and free[s] is at least one. Each subchannel grants at most one token per cycle, to the head of the eligible list with the highest aged priority. A grant pops that head, raises occ[s][c] and held[s][c] by one, lowers owed[s][c] and free[s] by one, records the tag, and appears on ``mesh_gntN_valid`` with the tag and class in the next cycle. Within a class, tokens are granted in the order of the refusals.

A list is capped when its current head has been the head for at least 16 << SHIFT[c] stamp ticks (a per-list counter that restarts at every change of head and stops at 255). Capped lists go first, in round-robin order: a pointer per subchannel moves past the class of each grant, and the first capped class at or after the pointer wins. Both round-robin pointers start at class 0 after a ck_mc reset. Among the other lists, the aged priority of list (s, c) is PRIO[c] + (wait >> SHIFT[c]), where wait is the age of the list's head in stamp ticks. The stamp is an 8-bit counter that advances once every 16 ``ck_mc`` cycles. Each list keeps a wait counter for its head that advances with the stamp and stops at 255. When an entry becomes head, its counter starts at (stamp in its first cycle as head - stamp at refusal) mod 256, or at 255 if the previous head's counter had stopped there and the list did not become empty between them. The highest aged priority wins, then the larger wait, then the lower class number. A head is capped after at most 16 << SHIFT[c] ticks and is then served within three further grants of capped lists, so no class starves.

A slot frees when its command is taken at the sequencer port. If any class of that subchannel is eligible after a slot frees in cycle F, a grant appears on ``mesh_gntN`` no later than cycle F + 5. A raised reservation makes classes eligible too, and those grants use the cycles that freed slots leave.

During a ck_mc reset the crosspoint must withdraw any request it holds at the port, so that no token from before the reset arrives after it. The crosspoint must resend a granted request with token = 1, the same tag, subchannel and class, and no change to the rest of its header. A resend whose class or subchannel differs from its grant is judged under the class and subchannel it names. It takes a held slot there if one exists, and the resend of the tag granted that slot is then judged as a new request. Otherwise it is judged as a new request. Either way its record is cleared, and the held slot of its granted class stays counted until the next ck_mc reset.

Sequencer (south edge)
----------------------

For N = 0 and 1:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``seqN_cmd_valid``, ``seqN_cmd_ready``
     - out, in
     - 1, 1
     - command handshake
   * - ``seqN_cmd``
     - out
     - 72
     - column command
   * - ``seqN_bank_ready``
     - in
     - 32
     - bit b = 1 when bank b can take a column command
   * - ``seqN_evt_valid``, ``seqN_evt_act``, ``seqN_evt_all``
     - in
     - 1, 1, 1
     - row event: activate (act = 1), precharge (act = 0), precharge of all banks (all = 1)
   * - ``seqN_evt_bank``, ``seqN_evt_row``
     - in
     - 5, 18
     - bank and row of the event

Command
~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - source
   * - [3:0]
     - opcode
     - header [3:0]
   * - [5:4]
     - bank
     - header [9:8]
   * - [8:6]
     - bank group
     - header [12:10]
   * - [26:9]
     - row
     - header [30:13]
   * - [37:27]
     - column
     - header [41:31]
   * - [45:38]
     - tag
     - header [57:50]
   * - [46]
     - row hit
     - 1 when the picker saw the bank's open row equal to the request's row
   * - [48:47]
     - class
     - header [5:4]
   * - [56:49]
     - source node
     - header [49:42]
   * - [71:57]
     - sideband
     - header [72:58]

Every accepted request, new or resent, leaves as exactly one command on its subchannel's port. ``seqN_cmd_valid`` stays high with the command unchanged until ``seqN_cmd_ready`` is high. The block never drops a command. When the port is idle, a request accepted into an empty subchannel with its bank ready appears at the port no later than cycle T0 + 9.

Bank ready and events
~~~~~~~~~~~~~~~~~~~~~

``seqN_bank_ready[b]`` = 1 means that the sequencer can take a column command for bank b now, whatever the bank's row state. A closed bank must read 1 unless timing holds it, because the sequencer opens the row itself. The block only picks entries whose bank reads ready. After it sends a command to bank group g, the block holds g out of its picks until the third cycle after the command is taken. The sequencer must show the command's effect on ``seqN_bank_ready`` from the cycle after it takes the command.

A row event takes one cycle. An activate of bank b opens row r, a precharge closes bank b, and a precharge of all banks closes every bank (bank and row are then ignored). A request is a row hit when its bank's open row equals its row. An event in cycle E counts for every pick whose first stage is in cycle E + 3 or later, including requests still on their way into the queue. Whether it counts for a pick whose first stage is in E + 2 is not specified. The row-hit bit of a command can be wrong without harm, because the sequencer opens the row itself. It then costs only efficiency.

Picking
~~~~~~~

Each subchannel starts a pick at most every second cycle and sends at most one command every two cycles, which is the rate at which BL16 bursts fill a 32-bit subchannel. Two commands of a subchannel are neither first presented nor taken in adjacent cycles. A pick chooses among the entries that are ready (valid, not yet picked, bank ready, bank group not held). Of these it takes, in order of importance:

1. the highest class rank,
2. an urgent entry (age 127),
3. a row hit,
4. the highest age,
5. the lowest entry index.

Each entry's age counts the requests accepted into its subchannel after it, and stops at 127.

The class rank of subchannel s puts the capped classes first (starve[s][c] >> SHIFT[c] at 16 or more), in round-robin order from a pointer that moves past the class of each committed pick. Both round-robin pointers start at class 0 after a ck_mc reset. The other classes follow by PRIO[c] + (starve[s][c] >> SHIFT[c]), highest first, ties to the lower class number. starve[s][c] counts the picks in s that went to another class while class c had a ready entry. It stops at 255 and is cleared when class c wins a pick. The rank that a pick uses counts the picks committed at least two cycles before the pick's first stage.

Order of requests
~~~~~~~~~~~~~~~~~

The block gives no order between requests to the same address. Class rank, urgency and row hits reorder accepted requests, and a refused request can be passed by later ones. The crosspoint must hold back a request that conflicts with an outstanding one to the same address until the earlier one has completed.

AHB-Lite and test pins (west end)
---------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1 each
     - AHB-Lite slave select, direction, previous transfer done
   * - ``ahb_haddr``, ``ahb_htrans``, ``ahb_hsize``, ``ahb_hwdata``
     - in
     - 12, 2, 3, 32
     - address, transfer type, size, write data
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 1, 1, 32
     - always ready (no wait states), always OKAY, read data
   * - ``test_mode``, ``scan_en``, ``bist_mode``
     - in
     - 1 each
     - static in every mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains
   * - ``bist_sel``
     - in
     - 4
     - macro whose result drives ``bist_fail``
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 1
     - BIST finished, selected macro failed

The slave takes a transfer when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. Only word transfers (``ahb_hsize`` = 2) at word addresses act. Other sizes read normally and write nothing. Unmapped addresses read 0 and ignore writes.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4D435301
     - block identifier
   * - 0x004
     - CTRL
     - WO
     - 0
     - [0] BIST_START, write 1 to request a BIST run, reads 0
   * - 0x008
     - STATUS
     - RO
     - 0x00000010
     - [0] IDLE, [1] BIST_BUSY, [2] BIST_DONE, [3] BIST_FAIL (any macro), [4] CFG_BUSY
   * - 0x00C
     - ERROR
     - W1C
     - 0
     - [0] STALE_TOKEN0, [1] STALE_TOKEN1, [2] LIST_OVERFLOW0, [3] LIST_OVERFLOW1, [4] BIST_REFUSED
   * - 0x010
     - RESV0
     - RW
     - 0x10101010
     - reserved slots of subchannel 0, class c in [8c+6:8c], 1 to 127 (a write of 0 is stored as 1)
   * - 0x014
     - RESV1
     - RW
     - 0x10101010
     - reserved slots of subchannel 1, as RESV0
   * - 0x018
     - PRIO
     - RW
     - 0x00AA048C
     - PRIO[c] in [4c+3:4c], SHIFT[c] in [2c+17:2c+16]
   * - 0x020
     - BIST_RESULT
     - RO
     - 0
     - [15:0] FAIL per macro, [31:16] PASS per macro
   * - 0x024
     - BIST_CYCLES
     - RO
     - 0
     - [13:0] ``ck_mc`` cycles with the controller busy in the last run
   * - 0x028
     - ACCEPT_COUNT
     - RO
     - 0
     - accepted requests since the last ck_mc reset, wraps
   * - 0x02C
     - RETRY_COUNT
     - RO
     - 0
     - refused requests since the last ck_mc reset, wraps

The PRIO reset value gives PRIO = 12, 8, 4, 0 for classes 0 to 3 and SHIFT = 2 for every class, so class 0 ranks highest. Bits that hold no field read 0 and ignore writes.

Values move between ``hclk`` and ``ck_mc`` over handshakes. A write to RESV0, RESV1 or PRIO takes effect in ck_mc within 64 ``ck_mc`` cycles, and STATUS.CFG_BUSY reads 1 until it has, and reads 0 again within 64 ``ck_mc`` cycles of the last such write, or of the end of a reset. A write of CTRL.BIST_START may also set it while the start travels. All fields of one transfer take effect in the same cycle. STATUS, BIST_RESULT, BIST_CYCLES and the counters are one copy of ck_mc state, taken at most 33 ``ck_mc`` cycles before the ``hclk`` edge that ends the read's data phase at the DDR5-6800 grade and 37 at the DDR5-8000 grade, and ERROR shows a ck_mc event within 64 ``ck_mc`` cycles. After a ck_mc reset they read the ck_mc reset state once a status transfer has completed. ERROR collects events in hclk. A write of 1 clears a bit, and an event that arrives in the same cycle keeps it set. A ck_mc event that arrives while hresetn is low shows in ERROR after the release.

IDLE is 1 when every occ, held and owed count is zero, no entry is valid, and no header or command is on its way through the block.

STATUS reads 0x00000010 after ``hresetn`` (CFG_BUSY = 1, every status bit 0) until the first configuration and status transfers have landed, or 0x00000012 while a start written in that time waits. IDLE therefore reads 0 for the first few hundred nanoseconds after any reset.

Macro numbering
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - index
     - macro
   * - 4s + c (0 to 7)
     - retry list of subchannel s, class c (``fakeram7_256x32``)
   * - 8 + 4s + k (8 to 15)
     - header slice k of subchannel s (``fakeram7_64x28``)

The index selects the bits of BIST_RESULT and the value of ``bist_sel``.

Memory BIST
~~~~~~~~~~~

BIST is entered in this order: traffic is stopped and drained until STATUS.IDLE reads 1, ``bist_mode`` is set to 1 (the mesh port closes), and CTRL.BIST_START is written. A start is accepted only with ``bist_mode`` = 1, the mesh port closed and the block idle as IDLE counts it, and a header that the port takes before it closes, at its last open edge too, is counted. Otherwise it sets ERROR.BIST_REFUSED and nothing else happens. The acceptance sees the block idle again at most 5 ``ck_mc`` cycles after the last command of a drain is taken at its ``seqN`` port. A late header that is refused and logged leaves an owed token, which keeps the block from idle until its resend has been served, and the resend can come only after ``bist_mode`` is cleared. From an accepted start the port stays closed until the run ends, whatever ``bist_mode`` does. An accepted start clears the previous results and ``bist_done``, runs March C- with a solid and a checkerboard background on all 16 macros at once, and ends within 12,000 ``ck_mc`` cycles. Then ``bist_done`` = 1, STATUS.BIST_DONE = 1, and each macro's PASS or FAIL bit is set. ``bist_fail`` shows the FAIL bit of macro ``bist_sel``. BIST overwrites every macro, so the queues must be empty before it, and they are empty after it. The results stay until the next accepted start or a ck_mc reset. ``bist_mode`` must stay 1 until ``bist_done`` is 1.

The start travels to ``ck_mc`` with a configuration transfer, and the results come back with the status transfers. Every BIST field read over AHB is therefore a copy that is up to 33 ``ck_mc`` cycles old at the DDR5-6800 grade and 37 at the DDR5-8000 grade, and a refusal shows in ERROR about one round trip after the write.

So that software can poll STATUS.BIST_DONE alone, a start holds the BIST fields of STATUS and BIST_RESULT from its write until its answer has come back. The wait begins in the ``hclk`` cycle after the data phase of a write that takes a start (a write of 1 to CTRL.BIST_START while no start is pending or travelling). That is the data phase of the next transfer, and ``ahb_hrdata`` is formed in the data phase from registered values, so a read straight after the write is already held. During the wait STATUS reads BIST_BUSY = 1, BIST_DONE = 0 and BIST_FAIL = 0, and BIST_RESULT reads 0. BIST_CYCLES, IDLE, CFG_BUSY, the counters and ERROR are not held. The wait ends when the second status transfer lands in ``hclk`` after the acknowledge of the configuration transfer that carried the start has reached ``hclk``. That transfer's status was taken in ``ck_mc`` after the start was judged there, so from the next ``hclk`` cycle the fields show the new run (BIST_BUSY = 1) if the start was accepted, or the previous values again if it was refused. ERROR.BIST_REFUSED of a refused start is set no later than the cycle in which the wait ends. The wait ends at most 90 ``ck_mc`` cycles after the ``hclk`` edge that ends the write's data phase at the DDR5-6800 grade and 100 at the DDR5-8000 grade, and at most 65 and 75 when no configuration transfer is under way at the write.

Polling BIST_DONE alone serves an accepted start. A refused start ends its wait with the previous values, which can include BIST_DONE = 1, so software reads ERROR.BIST_REFUSED when the poll ends, and gives the poll a time-out of 12,100 ``ck_mc`` cycles (the wait and the run). To avoid a refusal, ``bist_mode`` is set at least 4 ``ck_mc`` cycles before the write, since it passes a synchronizer, and after a ``ck_mc`` reset the start is written only once STATUS.CFG_BUSY reads 0. A start written earlier is either dropped without an error, and its wait then ends with the reset state, in which BIST_DONE stays 0, or carried with the reload and judged as usual.

``bist_done`` falls two ``ck_mc`` cycles after the configuration transfer with an accepted start lands in ``ck_mc``. That is at most 32 ``ck_mc`` cycles after the ``hclk`` edge that ends the write's data phase at the DDR5-6800 grade and 35 at the DDR5-8000 grade, and at most 9 at both when no configuration transfer is under way at the write. A tester that watches the pin waits 32 or 35 ``ck_mc`` cycles after the write before it takes ``bist_done`` = 1 as the end of the new run.

.. list-table::
   :header-rows: 1

   * - case
     - STATUS and BIST_RESULT
   * - a start accepted in ``ck_mc``
     - held until the wait ends, then the new run: BIST_BUSY = 1 until done
   * - a start refused in ``ck_mc`` (``bist_mode`` = 0 or set too late for the port to have closed, or the block not idle)
     - held until the wait ends, then the previous values, with ERROR.BIST_REFUSED = 1
   * - a start that reaches ``ck_mc`` during a run
     - held until the wait ends, then the state of the run in progress, which is not restarted
   * - a second write of BIST_START while the first start is pending or travelling to ``ck_mc``
     - ignored, and the wait of the first start goes on unchanged
   * - a write of BIST_START after the first start's configuration transfer has been acknowledged, while its wait goes on
     - a new start: it travels to ``ck_mc`` and the wait begins again from this write
   * - a write of BIST_START in the first ``hclk`` cycles after ``hresetn``
     - the start waits while the crossing restarts, travels with the reset values and is judged in ``ck_mc`` as usual, unless a ``ck_mc`` reset is still seen in ``hclk``, which drops it
   * - ``hresetn`` during the wait
     - the wait ends with the reset. A start not yet launched to ``ck_mc`` is dropped. STATUS reads 0x00000010 and BIST_RESULT 0 until the first status transfer, and then the ``ck_mc`` state, which holds the previous run's results if the start was dropped. A start written after the reset has its own wait, which holds the BIST fields over the reset values
   * - ``mc_rst_n`` during the wait
     - held until the first status transfer that lands after both sides of the crossing have restarted, which shows the ``ck_mc`` reset state (every BIST field 0). A start not yet in ``ck_mc`` is dropped without an error, and a run in progress stops
   * - a write of BIST_START during an ``mc_rst_n`` reset
     - the start is dropped without an error, and the fields are held as in the row above

BIST registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register, field
     - bits
     - access
     - reset
     - from a write of BIST_START until the wait ends
     - during a run
     - after ``hresetn`` alone
     - after ``mc_rst_n`` alone
   * - CTRL.BIST_START
     - [0]
     - WO, reads 0
     - 0
     - a start taken, see the cases below
     - a start taken in ``hclk`` is ignored in ``ck_mc`` without an error, and its wait ends with the run's state
     - a start not yet launched to ``ck_mc`` is dropped
     - a start written during the reset, or not yet in ``ck_mc``, is dropped without an error
   * - STATUS.BIST_BUSY
     - [1]
     - RO
     - 0
     - 1
     - 1
     - 0 until the first status transfer, then the ``ck_mc`` state
     - old value until the next status transfer, then 0
   * - STATUS.BIST_DONE
     - [2]
     - RO
     - 0
     - 0
     - 0
     - as BIST_BUSY
     - as BIST_BUSY
   * - STATUS.BIST_FAIL
     - [3]
     - RO
     - 0
     - 0
     - 0
     - as BIST_BUSY
     - as BIST_BUSY
   * - ERROR.BIST_REFUSED
     - [4]
     - W1C
     - 0
     - set no later than the end of the wait if the start is refused
     - unchanged (a start during a run is not refused)
     - 0
     - kept
   * - BIST_RESULT.FAIL
     - [15:0], bit = macro index
     - RO
     - 0
     - 0
     - 0
     - 0 until the first status transfer, then the kept results
     - old value until the next status transfer, then 0
   * - BIST_RESULT.PASS
     - [31:16], bit = macro index
     - RO
     - 0
     - 0
     - 0
     - as FAIL
     - as FAIL
   * - BIST_CYCLES
     - [13:0]
     - RO
     - 0
     - not held, the copy of ``ck_mc``
     - counts up, 5,125 at the end of a full run
     - as FAIL
     - as FAIL
   * - ``bist_done`` pin
     - 
     - out
     - 0
     - unchanged until the start reaches ``ck_mc``, then 0 if it is accepted
     - 0 from the cycle after the accepted start
     - unchanged
     - 0 once the reset has passed its synchronizer
   * - ``bist_fail`` pin
     - 
     - out
     - 0
     - as ``bist_done``
     - 0
     - unchanged
     - 0 once the reset has passed its synchronizer

FAIL and PASS are both gated by done, so a run in progress reads 0 in both halves of BIST_RESULT. PASS is formed in ``hclk`` as done and not fail. ``bist_fail`` is registered in ``ck_mc`` and follows a change of ``bist_sel`` one cycle later. An ``hresetn`` alone leaves the BIST results in ``ck_mc`` untouched.

An accepted start clears the results in ``ck_mc`` at once. The wait after the write covers the status transfers that may still carry the previous run's values, so a read of STATUS after the write never shows them as the new run's.

Scan
~~~~

With ``test_mode`` = 1 and ``scan_en`` = 1 the 16 chains shift from ``scan_in[i]`` to ``scan_out[i]`` on both clocks at 100 MHz. The functional resets are bypassed under ``test_mode``. The chain lengths and order are in the hand-off files of the layout.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a grant and a new request need the last free entry of a subchannel in one cycle
     - the grant takes it and the request is refused
   * - an accept, a grant and an issued command change one count in one cycle
     - every change applies
   * - a refusal joins a list in the cycle in which that list's head is granted
     - both apply; the refused request goes to the tail
   * - a refusal joins an empty list
     - the list's head is valid from the next cycle, and it can be granted from then on
   * - a new request of class c arrives while owed[s][c] > 0 and the head is granted in that cycle
     - the request is refused, since owed counts from the start of the cycle
   * - a configuration transfer lands in a cycle with a request in admission
     - the request is judged under the new values
   * - a row event and the write of an entry of the same bank in one cycle
     - the entry's row hit counts the event
   * - a resend and a new request carry one tag
     - not allowed: tags are unique among outstanding requests of the channel. A request is outstanding from its first send until its command is taken at seqN.
   * - two requests to one address
     - the order is free (see Order of requests)
   * - grants of both subchannels in one cycle
     - both go out, each on its own channel
   * - a write of 1 to an ERROR bit in the cycle in which the event arrives
     - the bit stays set
   * - a BIST start written while one is pending or running
     - ignored in ``hclk`` while one is pending or travelling, and in ``ck_mc`` during a run (see Memory BIST for what STATUS reads)
