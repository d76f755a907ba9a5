Run v01: the hand-off views read by their consuming tools
=========================================================

Run v01 read every hand-off view of the f16 layout once with the tool that would take it at chip level. The views were those built by ``make views`` from the routed copy of run f16 (``6_final.odb``, ``final.def``, ``final.gds``, DEF md5 97a58bf1e780b9847e8f05f1c734fa09), copied into a build folder of their own and read with ``VIEWS_FLOW`` and ``VIEWS_DIR`` pointing there. The netlist view was then written again in the sign-off's form (below), the SDC and Liberty views were rebuilt from it, and the reads were repeated on that set.

Reads
-----

``make views-read`` runs one read per view and fails on any warning of the reading tool, apart from the two kinds listed in the table. Each Liberty model is timed in a session of its own.

.. list-table::
   :header-rows: 1

   * - view
     - read by
     - what fails the read
   * - LEF abstract
     - the router, linked as the one instance ``u_block`` of a wrapper whose ports are the block's pins, with one Liberty model
     - a warning other than the two tied outputs without arcs (``ahb_hreadyout``, ``ahb_hresp``), a pin of the LEF missing from the model or the reverse, an open signal pin
   * - Liberty, SS, TT and FF
     - OpenSTA, the same wrapper with both clocks, port delays of each interface and a load of 4 fF
     - any warning, an arc present at one corner and absent at another, an FF clock-to-output arc not below its SS arc
   * - SDC, func, shift and mbist
     - OpenSTA, on the netlist view with the SS cell libraries
     - any warning (an object that matches nothing, an ignored command) but the kit's own timing groups on output pins, any error
   * - SPEF, SS, TT and FF
     - OpenSTA, on the netlist view with the cell libraries of the corner
     - a partly annotated driver, an unannotated driver whose net has a load
   * - GDS
     - KLayout
     - a top cell other than ``pothole_mcs``, a drawn box other than the LEF outline, a macro cell missing or placed other than 8 times
   * - netlist
     - the netlist comparison of the views
     - a design other than the router's netlist of the database, a file other than the sign-off's netlist of the layout

The wrapper is written from the LEF (52 ports, 541 signal pins). The whole target took 1 min 32 s at ``-j2``.

Results on the f16 set
----------------------

Abstract and models, at each corner::

    abstract: pothole_mcs BLOCK, 340.200 x 68.040 um, 543 pins
    pin shapes by layer: M4 129 M5 412 M9 32
    pothole_mcs_SS: 541 model pins, 0 LEF pins missing, 0 model pins not in the LEF
    u_block: 543 pins, 0 signal pins unconnected
    arcs SS: setup 265, hold 260, Reg Clk to Q 458, period 2, width 2

Each corner has the same 987 arcs. Every output has two clock-to-output arcs (one with early and one with late times), so the 458 arcs serve 229 outputs. 46 pins carry no arc: the two tied outputs, test_mode, scan_en and bist_mode (held by case analysis in the functional constraints the models were written from) and 41 inputs that nothing reads (``mesh_req_hdr[111:73]``, ``ahb_htrans[0]``, ``ahb_hwdata[31]``).

The worst arc of each kind, at the wrapper's input slew of 20 ps and 4 fF::

    arc (ps)                                            SS        TT        FF
    clock-to-output ck_mc to bist_done              467.25    337.77    264.51
    setup of mesh_req_valid to ck_mc                218.38    140.54    101.65
    hold of mesh_req_valid to ck_mc                 154.06    115.95     93.59
    worst clock-to-output (pin at each corner)      558.51    415.18    336.03  scan_out[15], scan_out[15], scan_out[15]
    outputs with FF clock-to-output not below SS: 0 of 229
    FF over SS clock-to-output: 0.543 to 0.626

The fast model therefore does not carry the slow clock-to-output. The models are written one corner a session, and a session with several corners loaded is where the fast view takes the slow values. The router warns of that case itself when it reads the three models in one session (the cell's pins come from the first model read and its delays from the last), so the abstract is read with one model a session too.

The wrapper times the ports against the clock at the block's pins, with neighbours' registers clocked at the same edge. Setup is met with 169 ps or more at SS. Hold at the inputs reads up to 194 ps short (``scan_in[7]`` at SS) because the model's hold arcs carry the block's clock insertion (246 ps mean at SS). A chip top must clock the neighbours late by about that insertion, as the port budgets assume. The read reports these slacks and does not judge them.

Constraints, each on the netlist view::

    func: 1730 lines read
    clocks: ck_mc 1176.5, hclk 2500.0
    shift: 1730 lines read
    clocks: ck_mc 10000.0, hclk 10000.0

No object was unmatched and no command was ignored in any mode. The kit's SIMPLE libraries give 10 warnings each of a timing group on an output pin, which are let through.

Parasitics::

    SS: 59654 nets in the SPEF
    unannotated drivers: 61, partially unannotated: 0
    unannotated drivers without a load: 41 input ports, 20 cell outputs

The 61 drivers are the 41 unread inputs and 20 ``CON`` outputs of full adders that drive nothing. Their nets have no wire, and the extraction writes no entry for them. Every net with a load is annotated. The three SPEF files are one extraction copied, so the three reads show the same figures.

GDS::

    gds: build/views/pothole_mcs.gds, dbu 0.00025 um, 182 cells, top cells ['pothole_mcs']
    drawn box: (0.000 0.000) to (340.200 68.040), 340.200 x 68.040 um; abstract 340.2 x 68.04 um
    macro fakeram7_256x32: 8 placed, 0 shapes, 0 child cells
    macro fakeram7_64x28: 8 placed, 0 shapes, 0 child cells

The macro cells are empty, as the kit ships no layout for them.

Netlist
-------

The netlist view as built before this run was written by the router from ``6_final.odb``. It differs from the sign-off's netlist of the layout (``layout/final.v`` of the sign-off run, written by OpenROAD from ``final.def``) from line 106 on, yet both have 311,994 lines. The comparison of the views parses both and compares ports, declarations, assign statements, instances and every connection::

    module pothole_mcs, 52 ports, 59190 wires, 16 assigns, 58754 instances of 145 masters, 9308 escaped names
    order:
      wire declarations: differs (first difference at wire 1 (_000001_ against _001251_))
      instances: same (first difference at instance none)
      pin order: 16 instances differ (fakeram7_256x32 8, fakeram7_64x28 8)
    same design: equal ports, declarations, assigns, instances and connections

The two are the same design, and they differ only in order. The wire declarations come in the order of the database that each tool writes from. The 16 macros list their pins in another order. Names, escaped names, the 16 assign statements of ``scan_out`` and the dropped tap, fill and decap cells agree. The router also writes the macro pins in its own order when it reads the DEF, so the view is now written by OpenROAD from ``final.def`` on the sign-off's LEF list. That file equals the sign-off's netlist of the f16 layout byte for byte, and the router's netlist stays in the work folder, where ``views-read`` compares it with the view as the same design.

``make views`` was then run again on the f16 copy with this change (16 min 7 s at 2 threads). The netlist, SDC and Liberty views were written anew and read again with the same results as above. The three SDC files differ from the earlier ones only in the header line that names the DEF's path, and the LEF and the three Liberty models equal those committed in ``views/``, so the rebuilt check of the sign-off is not affected.

The netlist is simulated by two runs, which this run did not repeat. ``make scan-shift`` shifts every chain of the router's netlist of ``6_final.odb`` and reads every flop at its position (run d01). The sign-off's gatesim check runs the bench tests on the sign-off's netlist of the layout, among them the memory BIST over all 16 macros and the BIST with a planted fault in macro 10 (run w04). That netlist is now the view itself.

Fault case
----------

``make views-read-fault`` reads a bad copy of six views and passes only if each read fails (1 min 22 s):

- the functional SDC with the first budget of ``mesh_req_valid`` naming ``mesh_req_vaild``::

      Warning 366: pothole_mcs_func.sdc line 362, port 'mesh_req_vaild' not found.

- the FF model with the SS clock-to-output arcs put in place of its own::

      outputs with FF clock-to-output not below SS: 229 of 229
      corner order: FF clock-to-output not below SS at 229 outputs, such as ['seq1_cmd[0]', 'seq1_cmd[1]', 'seq1_cmd[2]', 'seq1_cmd[3]']

- the LEF with ``mesh_req_valid`` renamed, which the router's read stops on with ``pothole_mcs_SS and the abstract differ: mesh_req_vaild mesh_req_valid``

- the SS SPEF without its first net::

      Error: read_spef.tcl, 39 SPEF build/views/read/fault/pothole_mcs_SS.spef: 1 unannotated drivers have loads, such as {ahb_haddr[0]}

- the netlist with the first A pin moved to a net of its own::

      netlists differ in: connections of 1 instances, such as ['_051093_']

- the GDS with one ``fakeram7_64x28`` instance deleted::

      read_gds: fakeram7_64x28 placed 7 times, expected 8

Sizes
-----

.. list-table::
   :header-rows: 1

   * - view
     - bytes
   * - GDS
     - 82,535,432
   * - DEF
     - 71,645,675
   * - LEF
     - 86,908
   * - netlist
     - 7,750,229
   * - SPEF, each corner
     - 103,097,236
   * - Liberty SS, TT, FF
     - 1,345,113, 1,365,102, 1,340,106
   * - SDC func, shift, mbist
     - 254,367, 254,445, 254,368
   * - scan description
     - 727,192

Not checked
-----------

- The LEF was read by the router alone. Its pin shapes were not placed at a chip top or routed to.
- The SDC reads show that every object matches and every command applies. They do not time the block in each mode, which the sign-off does.
- The hold at the wrapper's inputs is shown and not judged, as above.
- The SPEF read lets unannotated drivers without a load through, 61 of them.
- The GDS read found the macros as empty cells and did not merge them, nor run any deck.
- The views were read for the f16 layout only. The next layout, with the bounded entry reads, needs ``make views`` and ``make views-read`` again.
- ``views-read`` needs a sign-off run's netlist of the same layout (``VIEWS_SIGNOFF_NETLIST``), and fails without it.
