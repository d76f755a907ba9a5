Integration notes for POTHOLE-MCS
=================================

POTHOLE-MCS is the request scheduler of one DDR5 channel, and the server die carries twelve of them. Each is one flat ASAP7 block with 16 SRAM macros, 340.2 x 68.04 um (23,147 um2), the outline frozen with the RTL. The mesh crosspoint column sits against its north edge, the DDR5 command sequencer of its two subchannels against its south edge, and the fabric's AHB-Lite, scan and BIST pins reach its west end.

These notes give what the chip must provide around the block and what it receives. The ports, header and command formats, registers and timing rules are specified in *Interface of POTHOLE-MCS*. These notes repeat only what the neighbours and software must do.

Requirements on the mesh crosspoint
-----------------------------------

- The crosspoint must sink one response (``mesh_rsp_*``) and one grant on each grant channel (``mesh_gnt0_*``, ``mesh_gnt1_*``) in every cycle. These channels have no ready, and the block never holds them back.
- It allocates the 8-bit tag of each request, unique among all requests outstanding on the channel, and maps responses and grants back to the requester by tag. At most 256 requests can therefore wait on a channel, and the retry lists cannot overflow.
- On a ``ck_mc`` reset of the block it must drop every tag outstanding on this channel, and withdraw a request that it holds at the port during the reset (valid high while ``mesh_req_ready`` is low), so that no token from before the reset arrives after it.
- After a grant it resends the request with token = 1, the same tag, subchannel and class, and the rest of the header unchanged. A resend with another class or subchannel is judged as a new request, and the held slot stays counted until the next ``ck_mc`` reset.
- It holds back a request that conflicts with an outstanding one to the same address until the earlier one has completed. The block gives no order between requests to one address.
- Header bits [111:73] are reserved and must be zero.

``mesh_req_ready`` is a registered output, low during and after a reset until the configuration is loaded, whenever ``bist_mode`` = 1, and while a subchannel's header write buffer could fill. Traffic that alternates between the subchannels keeps it high. A burst into one subchannel is throttled to that subchannel's write rate of one header every two cycles.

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

Memory BIST is run in this order.

1. Stop the traffic at the crosspoint and wait until STATUS.IDLE reads 1.
2. Set ``bist_mode`` to 1. The mesh port closes.
3. Write 1 to CTRL.BIST_START.
4. Wait for ``bist_done`` or STATUS.BIST_DONE (about 5,130 cycles, limit 12,000).
5. Read BIST_RESULT, or select each macro on ``bist_sel`` and read ``bist_fail``.
6. Clear ``bist_mode``. The queues are empty, and traffic may start again.

``bist_mode`` must stay 1 until ``bist_done`` is 1. BIST overwrites every macro. The macro numbering and the register map are in *Interface of POTHOLE-MCS*, sections "Macro numbering" and "Register map".

Pins
----

The pin orders are written for the neighbours in three files. Each lists one pin a line, in order along its edge, and the floorplan places the pins in that order.

.. list-table::
   :header-rows: 1

   * - file
     - edge and neighbour
     - pins
     - order
   * - ``flow/pins/mesh_north.txt``
     - north, mesh crosspoint, x = 151.1 to 186.4 um on M5 at 0.24 um
     - 148
     - west to east: grant channel 0, request handshake and header, ``ck_mc`` and ``mc_rst_n`` in the middle of the header bits, response, grant channel 1
   * - ``flow/pins/sequencer_south.txt``
     - south, DDR5 command sequencer of both subchannels, on M5 at 0.336 um
     - 264
     - west to east: subchannel 0 events and bank ready west of its header column (x = 103 to 122 um), its command port east of it (x = 140 to 164 um), then subchannel 1 as the mirror image
   * - ``flow/pins/ahb_test_west.txt``
     - west, fabric AHB-Lite, clock and test, on M4 at 0.432 um
     - 129
     - north to south: AHB-Lite inputs and outputs, ``hclk``, ``hresetn``, ``test_mode``, ``bist_mode``, ``bist_sel``, ``bist_done``, ``bist_fail``, ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` in pairs

The spans are those of run p01, as in *Specification of POTHOLE-MCS*, section "Pins". The LEF of the block will carry the exact positions.

The port budgets leave the neighbour 530 ps of each ``ck_mc`` cycle on the mesh ports, 470 ps on the sequencer ports and 1,250 ps of each ``hclk`` cycle on AHB-Lite, both ways. ``hresetn`` is timed as an AHB-Lite input. The constraints assume a BUFx4 driver on every input and 4 fF on every output. The scan pins, ``bist_sel`` and ``mc_rst_n`` are given a fifth of the ``ck_mc`` period, and ``bist_done`` and ``bist_fail`` half of it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func and mbist
     - shift
     - pin
   * - ``ck_mc``
     - 850 MHz (1176.5 ps), a quarter of the DRAM clock
     - 100 MHz
     - middle of the north edge
   * - ``hclk``
     - 400 MHz (2500 ps), the fabric clock
     - 100 MHz
     - west edge

The two clocks are asynchronous to each other and may start in any phase. The block has no generated or divided clocks. The setup uncertainty is 35 ps and the hold uncertainty 8 ps on both.

Resets
------

``mc_rst_n`` resets the ``ck_mc`` domain. It is active low, may assert at any time, and is synchronized inside. ``hresetn`` resets the ``hclk`` domain. It is active low and must be released in step with ``hclk``, as AHB-Lite requires, because the block uses it directly.

Each reset must be held low for at least 16 ``ck_mc`` cycles and 8 ``hclk`` cycles, whichever is longer, with both clocks running. At the func clocks that is 20 ns. The same minimum holds for both resets together.

A ``ck_mc`` reset alone is a channel reset. It flushes the queues, retry lists, counts and records, drops ``mesh_req_ready`` and every valid output no later than the fourth ``ck_mc`` edge after the pin falls, and keeps the AHB registers. ``mesh_req_ready`` rises again within 64 ``ck_mc`` cycles of the release, once the configuration has been reloaded. An ``hresetn`` alone returns the registers to their defaults while scheduling goes on, and the defaults reach ``ck_mc`` within 64 cycles. A transfer may start in the first ``hclk`` cycle after ``hresetn`` rises.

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
     - constraints
   * - func
     - 0
     - 0
     - 0
     - ``ck_mc`` 850 MHz, ``hclk`` 400 MHz
     - ``constraints/func.sdc``
   * - shift
     - 1
     - 1
     - 0
     - both 100 MHz
     - ``constraints/shift.sdc``
   * - mbist
     - 0
     - 0
     - 1
     - ``ck_mc`` 850 MHz, ``hclk`` 400 MHz
     - ``constraints/mbist.sdc``

Under ``test_mode`` the functional resets are bypassed by the reset pin itself, the clock gates are held open by ``scan_en``, and each SRAM wrapper passes its write data to its read data.

Scan
----

The block has 16 chains, each from ``scan_in[i]`` to ``scan_out[i]``, shifted on both clocks at 100 MHz with ``test_mode`` = 1 and ``scan_en`` = 1. The chains are stitched by location after global placement, so their lengths and order come from the layout's chain report (``build/flow/scan_chains.txt``, written by ``make place``). In run p01 the 16 chains hold 552 to 553 flops each (8,844 in all, limit 600 a chain) and two of them carry a lockup latch where they cross between the clocks. The report will change with every layout, and the hand-off takes the one of the released layout.

Hand-off views
--------------

The layout is built today through placement. The clock tree, routing, GDS, parasitics and the abstract views are still to come, and the design is not signed off.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - built by
   * - netlist after synthesis, before scan
     - ``build/synth/pothole_mcs.v``
     - ``make synth``
   * - scan-inserted netlist after global placement, with the BIST collars
     - ``build/synth/flow_place_gp.v``
     - ``make equiv``, which writes it from the placed database
   * - placed layout
     - ``build/flow/3_place.def``
     - ``make place-full``
   * - layout picture
     - ``doc/images/pothole_mcs_place.png``
     - ``make picture``
   * - SDC for each mode
     - ``constraints/func.sdc``, ``constraints/shift.sdc``, ``constraints/mbist.sdc``
     - source files, no build step
   * - pin orders
     - ``flow/pins/mesh_north.txt``, ``flow/pins/sequencer_south.txt`` (and ``flow/pins/ahb_test_west.txt``)
     - source files, no build step
   * - BIST register map
     - *Interface of POTHOLE-MCS*, sections "Register map", "Macro numbering" and "Memory BIST"
     - document
   * - scan chain report
     - ``build/flow/scan_chains.txt``
     - ``make place``
   * - final scan- and BIST-inserted netlist, GDS, SPEF, LEF, Liberty
     - 
     - not built yet

The other targets of the Makefile check the design: ``make ci`` (the testbench on the RTL, the reference model, the floorplan checks and their fault cases, equivalence and the early sign-off on the placed database), ``make model`` and ``make model-faults`` (the Murphi models), and the layout steps ``make floorplan`` and ``make place``.

The two macro kinds are kit models with a typical timing view only, so every timing figure that rests on them is an estimate, and the timing checks derate them by 10%. The kit ships no layout for them, so the GDS will carry them as empty cells to be filled at chip level.
