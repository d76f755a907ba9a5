Integration notes for POTHOLE-MCS
=================================

POTHOLE-MCS is the request scheduler of one DDR5 channel, and the server die carries twelve of them. Each is one flat ASAP7 block with 16 SRAM macros, 340.2 x 68.04 um (23,147 um2), the outline frozen with the RTL. The mesh crosspoint column sits against its north edge, the DDR5 command sequencer of its two subchannels against its south edge, and the fabric's AHB-Lite, scan and BIST pins reach its west end.

These notes give what the chip must provide around the block and what it receives. The ports, header and command formats and registers are specified in *Interface of POTHOLE-MCS*, and the clocking and budgets in *Specification of POTHOLE-MCS*. The block has two speed grades on one layout: DDR5-6800, with ``ck_mc`` at 850 MHz, and DDR5-8000, with ``ck_mc`` at 1,000 MHz. Figures of the layout are those of layout g05 of release 2.0, and each table or sentence names the run that measured it:

- runs w17 and w18, the whole sign-off runs of the DDR5-8000 and DDR5-6800 grades that wrote their records, for the mean clock arrival, power, IR drop and the bench
- run w19, ``make signoff`` from a clean checkout of the release commit, which rebuilt g05 byte for byte, for ``make check-clocks``, the exception count, the scan chains and the reads of the views
- runs w08, w13 and v01, on the earlier layouts f22, h01b and f16, where a figure was not measured again on g05

The README gives the release runs and what each grade's sign-off passed.

Requirements on the mesh crosspoint
-----------------------------------

- The crosspoint must sink one response (``mesh_rsp_*``) and one grant on each grant channel (``mesh_gnt0_*``, ``mesh_gnt1_*``) in every cycle. These channels have no ready, and the block never holds them back.
- It allocates the 8-bit tag of each request, unique among all requests outstanding on the channel (a request is outstanding from its first send until its command is taken at seqN), and maps responses and grants back to the requester by tag. At most 256 requests can therefore wait on a channel, and the retry lists cannot overflow.
- Once ``mesh_req_valid`` is high, it holds it and the header unchanged until the header is taken, and withdraws it only during a ``ck_mc`` reset.
- On a ``ck_mc`` reset of the block it must drop every tag outstanding on this channel, and withdraw a request that it holds at the port during the reset (valid high while ``mesh_req_ready`` is low), so that no token from before the reset arrives after it.
- After a grant it resends the request with token = 1, the same tag, subchannel and class, and the rest of the header unchanged. A resend whose class or subchannel differs from its grant is judged under the class and subchannel it names. It takes a held slot there if one exists, and the resend of the tag granted that slot is then judged as a new request. Otherwise it is judged as a new request. Either way its record is cleared, and the held slot of its granted class stays counted until the next ``ck_mc`` reset.
- It holds back a request that conflicts with an outstanding one to the same address until the earlier one has completed. The block gives no order between requests to one address.
- Header bits [111:73] are reserved and must be zero.

``mesh_req_ready`` is a registered output, low during and after a reset until the configuration is loaded, while ``bist_mode`` = 1 (from the third or fourth ``ck_mc`` edge after the pin changes, since the pin passes a synchronizer), and while a subchannel's header write buffer could fill. Traffic that alternates between the subchannels keeps it high. A burst into one subchannel is throttled to that subchannel's write rate of one header every two cycles.

Requirements on the sequencer
-----------------------------

- ``seqN_bank_ready[b]`` = 1 means that the sequencer can take a column command for bank b now, whatever the bank's row state. A closed or precharged bank must read 1 unless timing holds it, because the sequencer opens the row itself. The bank index is {bank group, bank}.
- The effect of a taken command on ``seqN_bank_ready`` must be visible from the cycle after the command is taken. The block holds the bank group of each command out of its picks until then.
- ``seqN_evt_*`` reports every activate, precharge and precharge of all banks, one cycle each. The block tracks the open rows from them and sets the row-hit bit of each command, which is advisory only. A wrong bit costs efficiency and never correctness.
- ``seqN_cmd_valid`` stays high with the command unchanged until ``seqN_cmd_ready`` is high.

The block assumes that every bank is closed after its own ``ck_mc`` reset. If the sequencer keeps rows open across it, the first row-hit bits are wrong, which costs efficiency only.

Requirements on software
------------------------

- RESV fields take 1 to 127 slots. A write of 0 is stored and read back as 1. The reservations of a subchannel may add up to more than QUEUE_DEPTH (54 entries per subchannel), because the free count governs. A reservation lowered below the entries in use evicts nothing.
- A write to RESV0, RESV1 or PRIO takes effect in ``ck_mc`` within 64 cycles. STATUS.CFG_BUSY reads 1 until it has, and after a reset of either domain until the reload has landed.
- The ERROR bits are sticky and write-1-to-clear, and they survive a ``ck_mc`` reset. STALE_TOKEN means that a token came without a grant on record or that a waiting tag arrived again, which the crosspoint's rules exclude. LIST_OVERFLOW cannot be reached while tags are unique. BIST_REFUSED means a start without ``bist_mode`` = 1 or with the block not idle.

Pins
----

The layout places the pins in the order of three pin-order lists, one pin a line, which the floorplan step (``make floorplan``) reads and the floorplan check holds the placed pins to. Buses run from bit 0 upward unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - edge and neighbour
     - layer, pitch
     - pins
     - span
   * - north, mesh crosspoint
     - M5, 0.24 um
     - 148
     - x = 151.1 to 186.4 um, over the centre
   * - south, DDR5 command sequencer of both subchannels
     - M5, 0.336 um
     - 264
     - beside each header column
   * - west, fabric AHB-Lite, clock, reset, scan and BIST
     - M4, 0.432 um
     - 129
     - west end

The spans are those of the floorplan of run p01 (*Specification of POTHOLE-MCS*, section "Pins"). The final DEF of h01b places every pin where f16 placed it, and the LEF of the hand-off carries the exact positions.

North edge
~~~~~~~~~~

The north pin order of the layout runs west to east in these groups. Grant channel 1 is the mirror image of grant channel 0.

.. list-table::
   :header-rows: 1

   * - positions
     - pins
   * - 1 to 11
     - ``mesh_gnt0_valid``, ``mesh_gnt0_class[0:1]``, ``mesh_gnt0_tag[0:7]``
   * - 12 to 13
     - ``mesh_req_valid``, ``mesh_req_ready``
   * - 14 to 69
     - ``mesh_req_hdr[0:55]``
   * - 70 to 71
     - ``ck_mc``, ``mc_rst_n``
   * - 72 to 127
     - ``mesh_req_hdr[56:111]``
   * - 128 to 137
     - ``mesh_rsp_valid``, ``mesh_rsp_retry``, ``mesh_rsp_tag[0:7]``
   * - 138 to 148
     - ``mesh_gnt1_tag[7:0]``, ``mesh_gnt1_class[1:0]``, ``mesh_gnt1_valid``

South edge
~~~~~~~~~~

The south pin order of the layout runs west to east. Subchannel 0 puts its events and bank ready on the outer side of its header column and its command port on the centre side, and subchannel 1 is the mirror image, so the order of subchannel 1 is that of subchannel 0 reversed.

.. list-table::
   :header-rows: 1

   * - positions
     - pins
   * - 1 to 26
     - ``seq0_evt_valid``, ``seq0_evt_act``, ``seq0_evt_all``, ``seq0_evt_bank[0:4]``, ``seq0_evt_row[0:17]``
   * - 27 to 58
     - ``seq0_bank_ready[0:31]``
   * - 59 to 60
     - ``seq0_cmd_ready``, ``seq0_cmd_valid``
   * - 61 to 132
     - ``seq0_cmd[0:71]``
   * - 133 to 204
     - ``seq1_cmd[71:0]``
   * - 205 to 206
     - ``seq1_cmd_valid``, ``seq1_cmd_ready``
   * - 207 to 238
     - ``seq1_bank_ready[31:0]``
   * - 239 to 264
     - ``seq1_evt_row[17:0]``, ``seq1_evt_bank[4:0]``, ``seq1_evt_all``, ``seq1_evt_act``, ``seq1_evt_valid``

West end
~~~~~~~~

The west pin order of the layout runs north to south.

.. list-table::
   :header-rows: 1

   * - positions
     - pins
   * - 1 to 8
     - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``, ``ahb_htrans[0:1]``, ``ahb_hsize[0:2]``
   * - 9 to 20
     - ``ahb_haddr[0:11]``
   * - 21 to 52
     - ``ahb_hwdata[0:31]``
   * - 53 to 54
     - ``ahb_hreadyout``, ``ahb_hresp``
   * - 55 to 86
     - ``ahb_hrdata[0:31]``
   * - 87 to 88
     - ``hclk``, ``hresetn``
   * - 89 to 90
     - ``test_mode``, ``bist_mode``
   * - 91 to 94
     - ``bist_sel[0:3]``
   * - 95 to 97
     - ``bist_done``, ``bist_fail``, ``scan_en``
   * - 98 to 129
     - ``scan_in[i]``, ``scan_out[i]`` in pairs, i = 0 to 15

Port budgets
------------

Each budget is the delay outside the block, counted from the mean arrival of the block's clock at its own registers, not from the clock pin. The constraints take as reference the port register whose arrival is nearest that mean at every corner. The chip must therefore hand each port over, or take it, within the budget measured from its own clock edge as it arrives inside the block (see Clock latency below).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - modes
     - external delay, max (ps)
     - min (ps)
     - set by
   * - ``mesh_*`` inputs and outputs
     - ``ck_mc``
     - func, mbist
     - 530 (DDR5-6800) or 450 (DDR5-8000)
     - 0
     - specification's locked limits and the constraints
   * - ``seq*`` inputs and outputs
     - ``ck_mc``
     - func, mbist
     - 470 (DDR5-6800) or 400 (DDR5-8000)
     - 0
     - specification's locked limits and the constraints
   * - ``ahb_*`` and ``hresetn``
     - ``hclk``
     - func, mbist
     - 1,250
     - 0
     - specification's locked limits and the constraints
   * - ``scan_in``, ``scan_out``
     - ``ck_mc`` and ``hclk``
     - every mode
     - a fifth of the ``ck_mc`` period (235.3 or 200 ps in func, 2,000 ps in shift)
     - 0
     - constraints and the sign-off configuration's default port entry
   * - ``mc_rst_n``, ``bist_sel``
     - ``ck_mc``
     - every mode
     - a fifth of the ``ck_mc`` period, with the bound of the exceptions below
     - 0, no hold check
     - constraints
   * - ``bist_done``, ``bist_fail``
     - ``ck_mc``
     - every mode
     - half the ``ck_mc`` period (588 or 500 ps in func)
     - 0
     - constraints
   * - every port in shift mode
     - both
     - shift
     - a fifth of the period
     - 0
     - sign-off configuration's default port entry

Every input is driven by a BUFx4_ASAP7_75t_L and every output sees 4 fF in all modes. ``test_mode``, ``scan_en`` and ``bist_mode`` are static in each mode and have no budget. Every port is registered inside the block except ``mesh_req_valid`` into the ready register and ``seqN_cmd_ready`` into the command port register.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func and mbist
     - shift
     - pin
   * - ``ck_mc``
     - 850 MHz (1,176.5 ps) at the DDR5-6800 grade, 1,000 MHz (1,000 ps) at the DDR5-8000 grade, a quarter of the DRAM clock
     - 100 MHz
     - middle of the north edge
   * - ``hclk``
     - 400 MHz (2,500 ps), the fabric clock
     - 100 MHz
     - west edge

The two clocks are asynchronous to each other and may start in any phase. The block has no generated or divided clocks. The setup uncertainty is 35 ps and the hold uncertainty 8 ps on both, and the chip's own jitter and skew to the block pin must fit inside them.

Clock latency
~~~~~~~~~~~~~

The block carries its own clock trees, with the ``ck_mc`` root at the centre of the strip. The chip's tree must treat each clock pin as one sink with the insertion delay below, so that its edge at the block's registers lines up with the edges of the neighbours' registers. The port budgets above count from the mean arrival.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - SS
     - TT
     - FF
   * - ``ck_mc`` mean arrival at the registers, from the pin (ps)
     - w17, sign-off run
     - 243.9
     - 183.4
     - 149.1
   * - ``hclk`` mean arrival at the registers (ps)
     - w17, sign-off run
     - 74.7
     - 56.3
     - 45.8
   * - ``ck_mc`` port registers off the mean, worst (ps)
     - w17, sign-off run
     - 6.5 of 400
     - 6.9
     - 7.1
   * - ``hclk`` port registers off the mean, worst (ps)
     - w17, sign-off run
     - 1.0 of 280
     - 0.9
     - 1.0
   * - ``ck_mc`` port registers off the mean of all sinks, worst, func and mbist (ps)
     - w19, ``make check-clocks``
     - 8.2 of 402
     - 6.9
     - 7.1
   * - ``ck_mc`` insertion delay, min / mean / max over 8,908 sinks (ps)
     - w19, ``make check-clocks``
     - 215.9 / 261.3 / 275.7
     - 162.6 / 196.0 / 206.4
     - 131.3 / 158.9 / 167.4
   * - ``hclk`` insertion delay, min / mean / max over 280 sinks (ps)
     - w19, ``make check-clocks``
     - 67.7 / 81.2 / 82.6
     - 51.0 / 61.1 / 62.3
     - 41.4 / 49.5 / 50.6
   * - clock-pin slew at every pin of the tree, worst (ps)
     - w19, ``make check-clocks``
     - 50.3
     - 38.2 (limit 60)
     - 33.4

The figures are the same at both grades, since the tree does not depend on the period. The two means of ``ck_mc`` differ by 17.4 ps at SS because the two reports average different sets of sinks. We did not reconcile them. For the chip's tree the sign-off figure (run w17) is the one that the port budgets count from, and the SDC views written from g05 carry the mean arrivals in their headers. The spread of ``ck_mc`` over all sinks (skew 26.1 ps at SS, w19 ``make check-clocks``) is internal to the block and is timed by its sign-off. In shift mode ``make check-clocks`` counts 2,401 ``ck_mc`` port registers, which sit within 9.6, 7.0 and 7.3 ps of the mean at SS, TT and FF. The insertion delay is 25.7 ps longer at SS than in layout h01b of release 1.0, and the chip's tree must allow for it.

Resets
------

Both resets are active low and must be held low for at least 16 ``ck_mc`` cycles and 8 ``hclk`` cycles, whichever is longer, with both clocks running. In func and mbist that is 20 ns, and the same minimum holds for both resets together (*Specification of POTHOLE-MCS*, section "Resets").

.. list-table::
   :header-rows: 1

   * - reset
     - at the pin
     - alone, it does
   * - ``mc_rst_n``
     - may assert at any time, synchronized inside by two ``ck_mc`` flops
     - a channel reset: queues, retry lists, counts and BIST results are cleared, ``mesh_req_ready`` and every valid output drop by the fourth ``ck_mc`` edge, ``mesh_req_ready`` rises within 64 ``ck_mc`` cycles of the release once the configuration is reloaded, and the AHB registers and ERROR keep their values
   * - ``hresetn``
     - released in step with ``hclk``, as AHB-Lite requires, and used as it arrives
     - the AHB registers and ERROR return to their reset values, scheduling goes on under the old configuration until the defaults land in ``ck_mc`` (within 64 cycles), and a transfer may start in the first ``hclk`` cycle after the release

The crosspoint must drop the tags outstanding on the channel with a ``ck_mc`` reset and withdraw a request that it holds at the port during one. The full list of what each reset keeps is in *Specification of POTHOLE-MCS*, section "Resets", and *Interface of POTHOLE-MCS*, sections "Clocks and resets" and "BIST registers".

Timing exceptions
-----------------

The constraints hold nine exceptions, all on the resets, ``bist_sel`` and the crossings between the clocks. Each one covers the endpoints below, counted by ``make count-exceptions`` with OpenSTA on the final netlist and SS parasitics of the DDR5-6800 grade's sign-off run in w19 on g05. The paths are the same at both grades. The target counts each exception in every mode and checks the sum against the sign-off's figure.

.. list-table::
   :header-rows: 1

   * - exception
     - reason
     - func
     - shift
     - mbist
   * - max delay of one ``ck_mc`` period from ``mc_rst_n``
     - the pin is asynchronous. It reaches only the reset synchronizer and the test-mode bypass gate outside test mode, and stands for the synchronizer's output under ``test_mode``
     - 2
     - 2,057
     - 2
   * - no hold check from ``mc_rst_n``
     - the synchronizer gives the pin its hold margin
     - 2
     - 2,057
     - 2
   * - max delay of one ``hclk`` period from ``hresetn`` to ``ck_mc``
     - ``hresetn`` is also synchronized into ``ck_mc``, and its input delay counts inside the bound
     - 1
     - 1
     - 1
   * - max delay of one ``ck_mc`` period from ``bist_sel``
     - ``bist_sel`` is static while ``bist_fail`` is read
     - 1
     - 1
     - 1
   * - no hold check from ``bist_sel``
     - ``bist_sel`` does not move while ``bist_fail`` is read
     - 1
     - 1
     - 1
   * - max delay of one ``ck_mc`` period from ``hclk`` to ``ck_mc``
     - the configuration handshake holds its data until the request has passed the synchronizer
     - 102
     - 102
     - 102
   * - no hold check from ``hclk`` to ``ck_mc``
     - the synchronizers and the held data give the crossing its hold margin
     - 102
     - 102
     - 102
   * - max delay of one ``hclk`` period from ``ck_mc`` to ``hclk``
     - status and BIST results cross over the same handshake
     - 121
     - 121
     - 121
   * - no hold check from ``ck_mc`` to ``hclk``
     - the synchronizers and the held data give the crossing its hold margin
     - 121
     - 121
     - 121
   * - sum
     - 
     - 453
     - 4,563
     - 453

The sum over the modes is 5,469. The configuration crossing from ``hclk`` to ``ck_mc`` covers one endpoint more in each mode than on f16 (101 in run w04, where the sum was 5,463). The sum equals the excepted-endpoint figure of runs w17 and w18 at both grades, and ``make count-exceptions`` of w19 found these counts on g05, as w13 did on h01b and w08 on f22. The chip must not time these paths at its own level either, and it must keep ``bist_sel`` static while ``bist_fail`` is read.

The sign-off counts 12 exceptions (runs w17 and w18, as w08 and w12 did). Its timing help counts case analysis as an exception too, and the constraints hold three ``set_case_analysis`` commands besides the nine path exceptions: the mode pins ``test_mode``, ``scan_en`` and ``bist_mode``, which each mode holds at its own values (section *Modes*). The nine and the three make the 12. We read this from the help text and the constraints; the sign-off report gives the count only, not the list.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - DDR5-8000, run w17
     - DDR5-6800, run w18
   * - power on the workload (func, TT, 4,000 and 4,704 ns of bench activity)
     - 86.25 mW
     - 73.60 mW
   * - of it in the 16 macros, from their typical views and the grade's power per macro (1.77 and 0.95 mW, or 1.5 and 0.8 mW)
     - 67.0 mW
     - 57.2 mW
   * - leakage
     - 2.2 mW
     - 2.2 mW
   * - clock network
     - 4.2 mW
     - 3.6 mW
   * - static IR drop, VDD, at header slice 0 of subchannel 1
     - 20.1 mV (2.87% of 0.7 V)
     - 17.2 mV (2.45%)
   * - static IR drop, VSS, at header slice 2 of subchannel 1
     - 18.6 mV (2.65%)
     - 15.9 mV (2.27%)
   * - limit per rail
     - 3%
     - 3%

The drop is measured inside the block from ideal supplies on its 16 VDD and 16 VSS pin shapes on M9, and the sign-off gives it as a share of 0.7 V. The chip's grid adds its own drop to the block's, so the chip must deliver each supply to those pins within its share of the chip budget less the block's drop at the grade it runs, 20.1 mV on VDD and 18.6 mV on VSS at the DDR5-8000 grade. The macro figures are estimates, because the kit gives the macros typical views only, and the activity comes from a run without cell delays, so glitch power is left out.

Memory BIST
-----------

The BIST registers, their reset values and what they read during a run and after a reset of one domain are in *Interface of POTHOLE-MCS*, sections "Register map", "Macro numbering" and "BIST registers". A run takes about 5,130 ``ck_mc`` cycles (limit 12,000) and overwrites every macro.

1. Stop new requests at the crosspoint, which keeps resending granted requests, and read STATUS until IDLE (bit 0) is 1.
2. Set ``bist_mode`` to 1. The mesh port closes 3 or 4 ``ck_mc`` cycles later, and a header can still be taken until then. Such a header is served as usual, and a start written before the block is idle again is refused. A header refused there leaves an owed token, so after such a refusal clear ``bist_mode``, let the crosspoint resend and go back to step 1. Wait at least 4 ``ck_mc`` cycles, so that the pin has passed its synchronizer.
3. Write 1 to CTRL.BIST_START.
4. Read STATUS until BIST_BUSY (bit 1) is 1, or until ERROR.BIST_REFUSED (bit 4) is 1, which means that the start was refused. The first reads after the write can still show the results of the previous run.
5. Read STATUS until BIST_DONE (bit 2) is 1, or wait for the ``bist_done`` pin.
6. Read BIST_RESULT, or set ``bist_sel`` to each macro index in turn and read ``bist_fail`` two ``ck_mc`` cycles later.
7. Clear ``bist_mode``. The queues are empty, and traffic may start again once ``mesh_req_ready`` rises, 3 or 4 ``ck_mc`` cycles later.

``bist_mode`` must stay 1 until ``bist_done`` is 1. This worked sequence runs BIST with macro 10 (header slice 2 of subchannel 0) failing.

.. list-table::
   :header-rows: 1

   * - step
     - access
     - address
     - data
   * - 1
     - read STATUS until bit 0 = 1
     - 0x008
     - bit 0 = 1
   * - 2
     - ``bist_mode`` = 1, then wait 4 ``ck_mc`` cycles
     - 
     - 
   * - 3
     - write CTRL
     - 0x004
     - 0x00000001
   * - 4
     - read STATUS until bit 1 = 1, checking ERROR
     - 0x008, 0x00C
     - STATUS bit 1 = 1, ERROR bit 4 = 0
   * - 5
     - read STATUS until bit 2 = 1
     - 0x008
     - bit 2 = 1, bit 3 = 1 (a macro failed)
   * - 6
     - read BIST_RESULT
     - 0x020
     - 0xFBFF0400 (PASS for every macro but 10, FAIL for macro 10). A run with every macro passing reads 0xFFFF0000.
   * - 6
     - read BIST_CYCLES
     - 0x024
     - 0x00001405 (5,125 cycles)
   * - 6, on the pins
     - ``bist_sel`` = 10, then ``bist_sel`` = 9
     - 
     - ``bist_fail`` = 1 two cycles after the first, 0 two cycles after the second
   * - 7
     - ``bist_mode`` = 0
     - 
     - 

The BIST_RESULT and BIST_CYCLES values follow from the register map and the controller's cycle count (*Specification of POTHOLE-MCS*, section "Memory BIST"). The bench of run w08 reports 16 macros passed in 5,131 cycles from the write, and a planted fault in macro 10 reported. We have not run this exact sequence in simulation.

Scan
----

The block has 16 chains, each from ``scan_in[i]`` to ``scan_out[i]``. They shift with ``test_mode`` = 1 and ``scan_en`` = 1 on both clocks at 100 MHz, under the shift constraints. ``test_mode`` also bypasses the reset synchronizer with the pin, holds the clock gates open through ``scan_en`` and makes each SRAM wrapper pass its write data to its read data. The chains are stitched by location after global placement and ordered again along the ``ck_mc`` tree once it is built, so that neighbours share a clock branch (run h01). Their lengths and order change with every layout, so test patterns must be generated from the chain description of the released layout.

.. list-table::
   :header-rows: 1

   * - chains
     - flops each (g05, run w19)
     - lockup latches
   * - 0
     - 573
     - 1, where the chain crosses from ``ck_mc`` to ``hclk``
   * - 1
     - 572
     - 1, where the chain crosses from ``ck_mc`` to ``hclk``
   * - 2
     - 571
     - 0
   * - 3 to 13
     - 572
     - 0
   * - 14 and 15
     - 573
     - 0
   * - all 16
     - 9,154 (limit 600 a chain)
     - 2

The figures are those of the chain description that run w19 traced in the final DEF of g05, on which ``make check-layout`` and ``make scan-shift`` of w19 passed. The chains of release 1.0 held 571 to 573 flops on h01b (run w13), and release 1.1 added two ``hclk`` flops to chain 0.

The chain description is written by ``make scan-description`` into ``build/flow/scan_description.txt``. It lists, for each chain, its scan-in and scan-out pins, its length and lockup latches, and every flop in shift order with its clock, edge, nearest clock gate and inversion, together with the port values held during the shift.

Modes
-----

The three mode pins are static in each mode and are set by the tester or the chip's test controller.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_mode``
     - clocks
   * - func
     - 0
     - 0
     - 0
     - ``ck_mc`` 850 or 1,000 MHz, ``hclk`` 400 MHz
   * - shift
     - 1
     - 1
     - 0
     - both 100 MHz
   * - mbist
     - 0
     - 0
     - 1
     - ``ck_mc`` 850 or 1,000 MHz, ``hclk`` 400 MHz

Hand-off views
--------------

``make views`` writes the hand-off views of the final layout into ``build/views/``, and ``make signoff`` builds them before the sign-off runs. The LEF abstract and the three Liberty models are also committed in ``views/``, written from g05, and the sign-off's rebuilt check compares them with the built ones (4 of 4 items in runs w17 and w18). The Liberty models are written from the functional constraints of the DDR5-8000 grade without the clock port's driving cell, one corner per session; their arcs do not depend on the period. The SDC of each mode and grade sources no other file and carries the clock arrival and port budgets of the layout it was written from, named in its header. The SPEF files repeat the sign-off's extraction, which has one rules model, so the three corners hold the same parasitics.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the routed block, with the 16 macros as empty cells to be filled at chip level, because the kit ships no layout for them
   * - LEF
     - the abstract with pin positions and blockages
   * - Liberty, SS, TT and FF
     - the block's timing model at each corner, in func mode
   * - netlist
     - the final scan- and BIST-inserted netlist, written from the DEF in the same way as the sign-off writes its own netlist of the layout, so the two files are equal
   * - SPEF, SS, TT and FF
     - the parasitics of the routed layout at each corner
   * - SDC, func and mbist at each grade, and shift
     - one constraint set for each mode and grade
   * - chain description
     - as in Scan above
   * - DEF
     - the routed layout

The two macro kinds have a typical timing view only, so every timing figure that rests on them is an estimate, and the timing checks derate them by 10%.

Reading the views
~~~~~~~~~~~~~~~~~

``make views-read`` reads every view once with the tool that would take it at chip level, and fails on any warning of that tool apart from a few known kinds:

- the LEF in the router, as the one instance of a wrapper whose ports are the block's pins, with one Liberty model
- each Liberty model in OpenSTA, in the same wrapper with both clocks, the port delays of each interface and a load of 4 fF
- each SDC and each SPEF in OpenSTA, on the netlist view
- the GDS in KLayout, for its top cell, outline and the 16 macro instances
- the netlist against the router's netlist of the database (the same design) and against the sign-off's netlist of the layout (the same file)

``make views-read-fault`` shows each read failing on a bad copy of its view. Run v01 read the views of f16 this way: every read passed, and each of the six bad copies failed. Run w08 repeated both targets on the views of f22 as part of ``make signoff``. Each of the six bad copies failed again, but ``make views-read`` stopped at the SS SPEF: a full adder of f22 leaves an output pin unconnected, and the read script failed on its own query for that pin's net. Commit ec91cdf counts such a pin as a driver without a load, and ``make views-read`` (15 reads) and ``make views-read-fault`` then passed on the views of f22 in the same checkout. In run w13 both targets passed on the views of h01b (15 reads, all six faults seen), and in run w19 on the views of g05 (17 reads, with one SDC for each mode and grade, all six faults seen). The points below come from v01 unless a figure names w08, w13 or w19.

- Load one Liberty model per timing session. With several corners in one session the block's pins come from the first model read and its delays from the last, so the fast corner can take the slow values. Read one per session, the FF clock-to-output arc is below the SS arc at every one of the 229 outputs (0.543 to 0.626 of it on f16).
- 46 of the 541 signal pins carry no arc in the models: the two tied outputs ``ahb_hreadyout`` and ``ahb_hresp``, the three mode pins ``test_mode``, ``scan_en`` and ``bist_mode``, held by case analysis in the functional constraints that the models are written from, and 41 inputs that nothing reads (``mesh_req_hdr[111:73]``, ``ahb_htrans[0]``, ``ahb_hwdata[31]``). The models give no timing for shift and mbist, which the chip must time on the netlist, the SPEF and the SDC of the mode.
- The wrapper times the ports with the neighbours' registers clocked by the same edge as the block's clock pin, at the DDR5-6800 grade's period and budgets. On the g05 models in run w19, hold at the inputs reads up to 181.2 ps short at SS (``scan_in[11]``), with a mean insertion of 243.9 ps, and setup is met. On the h01b models in run w13, setup is then met with 177 ps or more at SS, but hold at the inputs reads up to 174.5 ps short (``scan_in[10]`` at SS, and 17.8 ps at ``ahb_hwdata[8]`` on ``hclk``), because the model's hold arcs include the block's clock insertion (a mean of 218.2 ps at SS by the sign-off run of w13). On the f22 models in run w08 the figures were 189 ps and 167.4 ps. Run v01 read 194 ps on f16, with a mean insertion of 246 ps (run w04). The chip's tree must therefore deliver the clock to the block's pin that much earlier than to the neighbouring registers, as *Clock latency* above asks, or the chip must time the block with its latency. The read reports these slacks and does not judge them.
- The SPEF has no entry for drivers whose nets carry no wire and no load: on f16 (v01) the 41 unread inputs and 20 carry outputs of full adders that drive nothing, and on f22 and h01b the same 41 inputs and 17 cell outputs. Every net with a load was annotated on f16.
- The LEF was read by the router alone, and its pins were not placed at a chip top or routed to. The GDS read found the macros as empty cells and did not merge them or run any deck.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, which holds STATUS and BIST_RESULT as a run in progress from the write of BIST_START until a status taken after the start has landed (*Interface of POTHOLE-MCS*, Memory BIST). The change was made on the routed layout of release 1.0 by a scripted stage, so the block's floorplan and clocking are those of release 1.0.

Unchanged from release 1.0, and kept by the sign-off's frozen check against the final layout of release 1.0:

- the outline, every pin, its layer, shape and order, and the LEF abstract, which is byte-equal to that of release 1.0
- the place of every cell of release 1.0, the macros and the supply grid
- the ``ck_mc`` tree, its buffers, places and sinks, and the ``hclk`` tree apart from two new sinks on its leaf ``clkbuf_leaf_3_hclk``
- the ports' behaviour at the pins, ``bist_done`` and ``bist_fail`` included

To take again:

.. list-table::
   :header-rows: 1

   * - view
     - what changed
   * - GDS, DEF, netlist
     - 40 new cells in sites freed of fill at the west end, and 75 nets routed again
   * - SPEF, SS, TT and FF
     - the parasitics of those nets
   * - Liberty, SS, TT and FF
     - the arcs of the AHB read data, which pass one more gate, and small shifts elsewhere from the ``hclk`` leaf that gained two sinks. The copies committed with release 1.1 are in ``views/eco1/`` of commit 0a3c2b8.
   * - SDC, func, shift and mbist
     - the ``hclk`` mean arrival moves by about 0.3 ps, and the reference pin of the AHB budgets may differ
   * - chain description
     - chain 0 holds 573 flops, with ``u_cfg_cdc.start_acked`` and ``u_cfg_cdc.start_landed`` ahead of ``u_cfg_cdc.start_pending``; test patterns must be generated again from it

Software takes the new rule of *Interface of POTHOLE-MCS*, Memory BIST: after a write of BIST_START it may poll STATUS.BIST_DONE alone, it reads ERROR.BIST_REFUSED when the poll ends, and it gives the poll a time-out of 12,100 ``ck_mc`` cycles. A tester that watches the ``bist_done`` pin waits 32 ``ck_mc`` cycles after the write before it takes ``bist_done`` = 1 as the end of the new run.

In a checkout of commit 0a3c2b8, ``make eco1-views`` writes the views of the ECO layout into ``build/eco1/views/`` as ``make views`` does for release 1.0, and ``make signoff`` builds and signs off both layouts.

Release 2.0
-----------

Release 2.0 is one new layout (g05) in the same slot, signed off at the DDR5-6800 grade and at the DDR5-8000 grade, with the function of release 1.1: ECO 1 is now part of the RTL. The layout was made at the DDR5-8000 grade, with ``ck_mc`` at 1,000 MHz, and the cells on the short paths are faster (11.6% SLVT against 3.7%), so every view of the layout is new apart from the abstract.

Unchanged from release 1.0 and 1.1, and kept by the sign-off's frozen check against the outline, rows, pins and macros of release 1.0's final layout (4 of 4 items in runs w17 and w18):

- the outline, every pin, its layer, shape and place, and both pin orders; the LEF abstract is byte-equal to that of release 1.0
- the macros' places and orientations
- the ports' behaviour at the pins, ``bist_done`` and ``bist_fail`` included, and the register map; the bounds that count ``ck_mc`` cycles across the crossing are stated for both grades in *Interface of POTHOLE-MCS*

To take again:

.. list-table::
   :header-rows: 1

   * - view
     - what changed
   * - GDS, DEF, netlist, SPEF
     - a new placement, tree and routing of the same RTL, 58,196 standard cells (56,395 in release 1.1)
   * - Liberty, SS, TT and FF
     - every arc; the committed copies in ``views/`` are those of g05
   * - SDC
     - one file for each mode and grade: ``pothole_mcs_func_6800.sdc``, ``_mbist_6800.sdc``, ``_func_8000.sdc``, ``_mbist_8000.sdc`` and ``_shift.sdc``, with the new clock arrival (``ck_mc`` 243.9 ps at SS against 218.2 ps)
   * - chain description
     - the chains are stitched and ordered again on the new placement and tree, so test patterns must be generated again from it

The chip takes the grade's port budgets (*Port budgets*), its power and IR drop (*Power and IR drop*) and, at the DDR5-8000 grade, the longer BIST bounds: a tester that watches ``bist_done`` waits 35 ``ck_mc`` cycles after the write of BIST_START, and software keeps the poll time-out of 12,100 cycles.

Release 2.1
-----------

Release 2.1 is release 2.0's function at about 30% less power: clock gates stop the retry-list macros and the registers that hold in most cycles, and a stronger grid over the two header columns lowers the worst static drop (*Specification of POTHOLE-MCS*, Power recovery). It is one new layout (l12) in the same slot, signed off at both grades (runs w27 and w28).

Unchanged, and kept by the sign-off's frozen check against release 1.0's final layout (4 of 4 items in runs w27 and w28):

- the outline, every pin, its layer, shape and place, and both pin orders; the LEF abstract is byte-equal to that of release 1.0
- the macros' places and orientations, and the supply pins on M9; the chip's grid connects as before
- the ports' behaviour and the register map; the bench of release 2.0 passes unchanged

To take again:

.. list-table::
   :header-rows: 1

   * - view
     - what changed
   * - GDS, DEF, netlist, SPEF
     - a new synthesis, placement, tree and routing: 48,606 cells at synthesis with 202 clock gates (50,946 and 108), 56,448 placed standard cells (58,196), 3.4% of them SLVT (11.6%)
   * - Liberty, SS, TT and FF
     - every arc; the committed copies in ``views/`` are those of l12
   * - SDC
     - the five files as in release 2.0, with the new clock arrival (``ck_mc`` 258.7 ps at SS against 243.9 ps)
   * - chain description
     - the chains are stitched and ordered again, so test patterns must be generated again
   * - power and drop for the chip's budget
     - the figures below, in place of those of *Power and IR drop*

.. list-table::
   :header-rows: 1

   * - figure, on the workload at TT
     - DDR5-8000, run w27
     - DDR5-6800, run w28
   * - power
     - 60.56 mW (86.25 mW in release 2.0)
     - 51.74 mW (73.60 mW)
   * - of it in the 16 macros
     - 45.5 mW (67.0 mW)
     - 38.9 mW (57.2 mW)
   * - leakage
     - 2.16 mW
     - 2.16 mW
   * - clock network
     - 3.2 mW
     - 2.8 mW
   * - static IR drop, VDD, at the worst header slice
     - 8.3 mV (1.19% of 0.7 V)
     - 7.1 mV (1.01%)
   * - static IR drop, VSS
     - 8.1 mV
     - 6.9 mV

The workload keeps the retry lists empty, since no request is refused in it, so their macros draw no clock-pin power there. A workload that refuses requests clocks a retry list's macro in each cycle of a word write or refill, at up to 2.69 mW per macro at DDR5-8000 (2.29 mW at DDR5-6800), as in release 2.0, so the chip's budget for the block's peak should keep release 2.0's 86.25 and 73.60 mW; the figures above are the block's power on the workload. The clock insertion at the pins moved: the ``ck_mc`` mean arrival is 258.7 ps at SS, 193.7 ps at TT and 156.6 ps at FF (run w27), and ``hclk`` 141.6, 105.3 and 84.8 ps, so the chip's tree must allow 14.8 ps more on ``ck_mc`` at SS than for release 2.0.

Release 2.2
-----------

Release 2.2 is release 2.1 with two repairs at its ports (*Specification of POTHOLE-MCS*, Modes and Resets). A BIST start written in the first ``hclk`` cycles after ``hresetn`` alone now runs or is refused as any start, and ``bist_mode`` reaches ``mesh_req_ready`` only through its synchronizer, so the port closes and opens at the third ``ck_mc`` edge after the pin changes, or the third or fourth when the change falls in the synchronizer's window. The test controller's sequence under *Memory BIST* is unchanged, and its wait of 4 ``ck_mc`` cycles after setting ``bist_mode`` covers the port's delay. ``bist_mode`` stays asynchronous to both clocks, with no input budget. It is one new layout (l13) in the same slot, signed off at both grades (run w32).

Unchanged, and kept by the sign-off's frozen check against release 1.0's final layout (4 of 4 items in run w32): the outline, every pin, its layer, shape and place, both pin orders and the LEF abstract, byte-equal to that of release 1.0; the macros' places and orientations and the supply pins on M9; the register map.

To take again:

.. list-table::
   :header-rows: 1

   * - view
     - what changed
   * - GDS, DEF, netlist, SPEF
     - a new synthesis, placement, tree and routing: 48,965 cells at synthesis with 202 clock gates, 57,713 placed standard cells, 6.1% of them SLVT (3.4% in release 2.1)
   * - Liberty, SS, TT and FF
     - every arc; the committed copies in ``views/`` are those of l13
   * - SDC
     - the five files as in release 2.1, with the new clock arrival (``ck_mc`` 270.2 ps at SS against 258.7 ps)
   * - chain description
     - the chains are stitched and ordered again, so test patterns must be generated again
   * - power and drop for the chip's budget
     - the figures below, in place of those of *Release 2.1*

.. list-table::
   :header-rows: 1

   * - figure, on the workload at TT
     - DDR5-8000, run w32
     - DDR5-6800, run w32
   * - power
     - 60.99 mW (60.56 mW in release 2.1)
     - 52.10 mW (51.74 mW)
   * - of it in the 16 macros
     - 45.5 mW
     - 38.9 mW
   * - leakage
     - 2.18 mW
     - 2.18 mW
   * - clock network
     - 3.4 mW
     - 2.9 mW
   * - static IR drop, VDD, at the worst header slice
     - 8.3 mV (1.19% of 0.7 V)
     - 7.1 mV (1.01%)
   * - static IR drop, VSS
     - 8.1 mV
     - 6.9 mV

The retry lists stay empty in the workload, as in release 2.1, so the chip's budget for the block's peak should keep release 2.0's 86.25 and 73.60 mW. The clock insertion at the pins moved: the ``ck_mc`` mean arrival is 270.2 ps at SS, 204.1 ps at TT and 167.0 ps at FF (run w32), and ``hclk`` 141.9, 105.4 and 84.8 ps, so the chip's tree must allow 11.5 ps more on ``ck_mc`` at SS than for release 2.1.

Release 2.3
-----------

Release 2.3 is release 2.2 with one repair of the BIST start (*Specification of POTHOLE-MCS*, Memory BIST). A start is judged only once the mesh port has closed, and a header taken at the port's last open edge counts toward the block's idle, so a start judged before that header has drained is refused and the header is served as usual. Release 2.2 needed the crosspoint to stop new requests before ``bist_mode`` was set, because a start judged in the three cycles after such a take could run over that request's header; release 2.3 does not. The port also stays closed during a run, whatever ``bist_mode`` does. The test controller's sequence under *Memory BIST* is unchanged, and after a refused start it clears ``bist_mode`` so that the crosspoint can resend. It is one new layout (l14) in the same slot, signed off at both grades (run w36).

Unchanged, and kept by the sign-off's frozen check against release 1.0's final layout (4 of 4 items in run w36): the outline, every pin, its layer, shape and place, both pin orders and the LEF abstract, byte-equal to that of release 1.0; the macros' places and orientations and the supply pins on M9; the register map; the timing of ``mesh_req_ready`` after a change of ``bist_mode``.

To take again:

.. list-table::
   :header-rows: 1

   * - view
     - what changed
   * - GDS, DEF, netlist, SPEF
     - a new synthesis, placement, tree and routing: 49,003 cells at synthesis with 202 clock gates, 58,096 placed standard cells, 4.3% of them SLVT (6.1% in release 2.2)
   * - Liberty, SS, TT and FF
     - every arc; the committed copies in ``views/`` are those of l14
   * - SDC
     - the five files as in release 2.2, with the new clock arrival
   * - chain description
     - the chains are stitched and ordered again, so test patterns must be generated again
   * - power and drop for the chip's budget
     - the figures below, in place of those of *Release 2.2*

.. list-table::
   :header-rows: 1

   * - figure, on the workload at TT
     - DDR5-8000, run w36
     - DDR5-6800, run w36
   * - power
     - 61.20 mW (60.99 mW in release 2.2)
     - 52.28 mW (52.10 mW)
   * - of it in the 16 macros
     - 45.5 mW
     - 38.9 mW
   * - leakage
     - 2.18 mW
     - 2.18 mW
   * - clock network
     - 3.4 mW
     - 2.9 mW
   * - static IR drop, VDD, at the worst header slice
     - 8.3 mV (1.19% of 0.7 V)
     - 7.1 mV (1.02%)
   * - static IR drop, VSS
     - 8.1 mV
     - 6.9 mV

The retry lists stay empty in the workload, as before, so the chip's budget for the block's peak should keep release 2.0's 86.25 and 73.60 mW. The clock insertion at the pins moved: the ``ck_mc`` mean arrival at the port registers is 259.1 ps at SS, 195.0 ps at TT and 158.6 ps at FF (run w36), 11.1 ps earlier at SS than in release 2.2, and ``hclk`` 159.7, 117.9 and 94.2 ps, so the chip's tree must allow 17.8 ps more on ``hclk`` at SS than for release 2.2.
