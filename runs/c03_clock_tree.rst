Runs c03 and c04: the ck_mc tree with the macro clocks on register leaves
==========================================================================

The ck_mc tree is built without inverters, with its skew bounded, while the 16 macro clock pins are off the clock net. After the tree is built, each macro gets a BUFx8 of its own, fed from the net one level above the register leaf that lies nearest. The router's tree balancing then evens the tree out, and setup and hold are repaired with a hold margin of 10 ps. Both runs are of the netlist of commit e477fd9 (50,887 cells and 9,152 registers at synthesis) and were made with ``make final THREADS=4``. Run c03 is commit c1c3bb9 as it stands. Run c04 is the same commit with the changes below, built again from the floorplan.

Cause
-----

The hook that hangs the macros looks for leaves by the register clock pins on each net. A clock gate is a sequential cell with a CLK pin, so the leaves that drive the entry array's clock gates counted as register leaves. The gates sit about 113 ps before the registers behind them (CTS-0927), so header slices 2 and 3 of subchannel 0 were hung on ``clknet_2_1__f_ck_mc`` and clocked at 170 ps at SS, against 237 to 276 ps for the registers. That alone set the spread of the whole tree. The tree log of f16 shows the same fault: header slice 3 of subchannel 0 hung on ``clknet_2_1__f_ck_mc`` and was clocked at 90 ps at the tree step.

The clock slew at TT was worst on the level-4 nets of the tree. Each drives 14 to 18 BUFx12 leaves over about 150 um of wire, so the far leaves and the macro buffers hung at the far end saw 60 to 65 ps. On the new netlist ``make check-clocks`` failed on it (65.5 ps at ``sram_clkbuf_11/A``).

The gated branches of the entry array arrive later than the free ones (mean 262 against 248 ps at SS in c03). The port registers lie 15.5 ps from the mean arrival at SS. We did not find which port registers set that figure.

Most hold buffers pad scan hops, not functional paths. The report that the tree step now writes before repair (``cts_hold_before_repair.rpt``, every end under 10 ps) sorts as follows. The gate fix alone is c03 with only the first change below, built from the same placement.

.. list-table::
   :header-rows: 1

   * - ends under 10 ps before repair
     - gate fix alone
     - c04
   * - scan hops (Q to SI), of them between gated branches
     - 1,185 (617)
     - 1,477 (949)
   * - sequencer and mesh inputs to D
     - 183
     - 183
   * - registers to macro address, data and enables
     - 276
     - 304
   * - ends below 0 ps
     - 403
     - 381

The scan hops have a mean slack of +3 to +7 ps, so the margin is what pads them. The chains are stitched by location, and neighbours on a chain often sit on different top-level branches, where the common clock path is only the root buffer. On one such hop at FF (``bist_q[11]`` of retry list s0c3 to ``entry_age[312]`` of entry array s0) the derates cost about 11 ps over 140 ps of latency with 3 ps given back by reconvergence, on top of 8 ps of uncertainty and 7 ps of hold time.

On the final layout of c04 the probe follows the 3,812 hold buffers to 2,880 pins and times the earliest path through each at SS. By launching and capturing clock pin the buffers pad scan hops between gated registers (1,492), registers to macro inputs (990), sequencer and mesh inputs (487), scan hops between free registers (384) and between free and gated registers (485). A buffer that feeds several pins is counted at each, 3,866 in all.

Fix
---

- The leaf search skips clock gates, so every macro hangs above a leaf of registers.
- The tree aims at 40 ps at the register pins instead of 50, in the tree step and in the balancing, and may use BUFx16f and BUFx24, with a BUFx24 at the root. That gives the mid-level nets more and stronger drivers.
- The tree step writes the hold ends before repair, for the table above.
- ``scripts/clock_sinks.tcl`` lists every ck_mc sink with its arrivals, clock gate, depth and leaf, and every hold buffer with the pin it pads and the earliest path through that pin.

Tried and dropped, each from the same placement:

- Hanging each macro on the leaf that clocks most of its data partners, with the buffer beside the leaf buffer. The partners lie up to 60 um from the macros, the estimated slew rose to 114.9 ps and the tree step inserted 3,222 hold buffers.
- ``-apply_ndr full``. Global routing overflowed by 1 track and the run stopped.
- The 40 ps slew bound with the old buffer list. The slew at TT stayed at 64.0 ps and the tree step inserted 3,013 hold buffers.
- BUFx16f as the largest buffer. The slew at TT was 50.9 ps, with 2,343 and 971 hold buffers.

Report lines
------------

The tree step's report lines of c03 and c04 are kept in ``tools/log_excerpts/c03.txt``.

Figures
-------

Clock report (``make check-clocks``), ck_mc, from the final DEF and the flow's extracted parasitics. Latency runs from the earliest early arrival to the latest late arrival, derates included, and skew is the spread of the late arrivals over all sinks. The figures of func and mbist are equal, and shift differs in its port registers only.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - latency c03 (ps)
     - latency c04 (ps)
     - skew c03 (ps)
     - skew c04 (ps)
     - port registers from the mean, c03 (ps)
     - the same, c04 (ps)
     - clock slew c03 (ps)
     - clock slew c04 (ps)
   * - func and mbist, SS
     - 150.2 to 275.6
     - 177.5 to 246.4
     - 105.8
     - 41.2
     - 15.5
     - 13.7
     - 75.6
     - 53.2
   * - func and mbist, TT
     - 107.5 to 199.9
     - 135.4 to 188.7
     - 78.6
     - 32.2
     - 11.2
     - 15.4
     - 65.5
     - 46.9
   * - func and mbist, FF
     - 82.8 to 161.5
     - 109.0 to 157.5
     - 68.1
     - 31.4
     - 11.5
     - 16.8
     - 62.9
     - 45.3
   * - shift, SS
     - 150.2 to 275.6
     - 177.5 to 246.4
     - 105.8
     - 41.2
     - 15.5
     - 14.4
     - 75.6
     - 53.2
   * - shift, TT
     - 107.5 to 199.9
     - 135.4 to 188.7
     - 78.6
     - 32.2
     - 11.2
     - 15.4
     - 65.5
     - 46.9
   * - shift, FF
     - 82.8 to 161.5
     - 109.0 to 157.5
     - 68.1
     - 31.4
     - 11.5
     - 16.8
     - 62.9
     - 45.3

For comparison, f16 (old netlist) had 144.1 to 287.0 ps, a skew of 124.7 ps and 65.0 ps of slew at SS, and 55.1 ps of slew at TT. The worst clock slew of c03 was at ``sram_clkbuf_11/A`` in every mode and corner, and ``make check-clocks`` failed on it at TT. That of c04 is at ``clkbuf_5_21__f_ck_mc/A``, and the report passes 18 of 18. By ``scripts/clock_sinks.tcl`` (func, SS, late arrivals) the free registers of c04 lie at 209.0 to 238.4 ps (mean 220.4), the gated ones at 217.8 to 246.4 ps (mean 229.9) and the macros at 222.2 to 244.3 ps. In c03 these were 236.7 to 262.2 (247.8), 245.3 to 275.6 (262.2) and 169.7 to 268.1 ps. hclk has at most 4.6 ps of skew, 3.1 ps of port deviation and 43.8 ps of slew in both runs.

.. list-table::
   :header-rows: 1

   * - figure
     - f16
     - c03
     - c04
   * - clock buffers of ck_mc at the tree step
     - 903
     - 483
     - 774
   * - hold buffers, tree step
     - 2,537
     - 2,468
     - 2,761
   * - hold buffers, global route
     - 1,177
     - 866
     - 1,012
   * - cells without fill, taps and row ends
     - 
     - 58,031
     - 58,832
   * - worst setup slack at SS, final report (ps)
     - +58.2
     - +32.1
     - +67.1
   * - worst hold slack, final report (ps)
     - +8.7
     - +7.7
     - +7.5
   * - global route overflow
     - 0
     - 0
     - 0

Open
----

- The hold buffers went up by 13%, not down by half. Fewer would need chains that keep their neighbours on one branch of the tree, a smaller margin, or a much shorter tree. The run with BUFx16f, whose tree was about 30 ps shorter than that of c03, saved only 125 at the tree step. A smaller margin was not tried, because the final hold slack of c04 is only +7.5 ps, and the stitch is part of placement.
- The port registers lie 13.7 ps from the mean arrival at SS and 15.4 ps at TT (c03: 15.5 and 11.2 ps). The clock report's limit of 30 ps is met, but we aimed at 10 ps, because the port budgets count from the mean.
- The clock report counts each macro clock pin twice (8,909 sinks for 8,893), which by our count moves the mean by about 0.05 ps.
- Neither run went through sign-off.
