Runs f03 to f16 and w01 to w04: the first whole sign-off
=========================================================

These runs took the RTL of 065b09a and later from synthesis to GDS, and ran the whole sign-off (``signoff run signoff/pothole_mcs.toml``, every check, all three modes at the slow, typical and fast corners) on the routed layouts. Each flow run started from a fresh clone of the commit named in ``runs.csv``, with its own build folder, and ran ``make synth`` and ``make final``. Trial runs with a change not yet committed are marked so in the table. The flow takes 3 to 6 minutes from synthesis to GDS, and a whole sign-off run about 30 minutes at 8 threads.

Whole runs
----------

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - passed
     - failed or open
   * - w01
     - f04 (16cc17c)
     - 19 checks
     - gatesim, equiv, rtl, structure, crossings and parasitics could not read the final netlist; power and ir did not find the workload run; mutants open; record had no row
   * - w02
     - f12 (c2af205)
     - 28 checks
     - crossings (one reset synchronizer); mutants open; record had no row
   * - w03
     - f16 (e4b4c77)
     - 27 checks
     - mutants open (the bench before f05b101); record had no row
   * - w04
     - f16 (e4b4c77), at f05b101 with ``--record``
     - all 28 that had something to judge
     - none: SIGNOFF PASS

Causes and fixes
----------------

- The scan enable tree gave its buffers and their output nets the same names (``scan_en_leaf_0``). A Verilog netlist cannot hold both, and every check that reads the final netlist stopped on the first one (w01). The nets are now named ``scan_en_leaf_N_y``.
- ``[power] workload`` named ``test=workload``, while the bench names its runs with their seed (``test=workload,seed=1``), so power and IR did not run in w01.
- With the crossings check able to run, the raw ``mc_rst_n`` reached 2,056 ``ck_mc`` registers in functional mode. Synthesis had folded the test bypass of the reset synchronizer into one OA222 in which the raw reset chose last beside the synchronized one, so holding ``test_mode`` at 0 did not cut it off. The bypass is now written as two named AND terms, which synthesis keeps as nets (RTL 8eeaeae, synthesis e5c9b5b). The same search gave the drafts of the crossing entries, which were checked against the interface and entered with their reasons (b5da0d2), and the structure check's latches, constant outputs and unread inputs.
- The scan stitch recognized only one of the eight synchronizer first stages, because the others have a reset of their own and take and give their values through gates. Chain 1 ended on ``u_cfg_cdc.u_mc_reset_sync.sync_stage1`` (f05). First stages are now known by name as well. In w02 the same stage ended the hclk part of a chain and fed the lockup latch into the ``ck_mc`` part, which the crossings check also fails. Each first stage now stands straight before its second stage on the chain (f0c9189). The project's layout check missed both cases at first and now fails them.
- Up to 10 logic cells stood in the macros' pin channels after routing. Legalization in the tree step, after the port buffers and in the repair at global route pushed them there, and the hard copies of the channels left whole columns open above each tap. Logic is now locked while the SRAM clock buffers are legalized, the hard copies are cut row by row, and the channels are hard during the legalizations after the tree and at global route.
- Global routing overflowed by one or two tracks on one or two edges in eight of the runs, always with free tracks. The first edge (f03) was on M2 where the entry array's gated clock leaves meet the AHB read data. The later ones were on M2, M4 or M6 at the south-east corner of ``u_retry_list_s1c3``, next to the mouth of its neighbour's pin channel, where the entry array's clock gates and the roots of their trees crowd against the channel edge. The layer reserve of M2, M4 and M6 was lowered step by step (0.10, 0.05 and 0), a band at half density under each channel mouth was tried (f11, which failed detailed placement because taps lay under the band) and two bounds on the distance between tree cells were tried (f13, f14). The layout of e4b4c77 routes with no overflow at 4 threads (f16), and the commit before it, with the channels hard in the tree step, overflowed by one track (f15). The margin is thin: a change near that corner can bring the overflow back.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - w01 (f04)
     - w02 (f12)
     - w03 (f16)
   * - synthesized cells, registers
     - 50,612, 9,152
     - 50,657, 9,152
     - 50,657, 9,152
   * - placed cells (no fill), utilization
     - 58,257, 55.4%
     - 58,388, 55.6%
     - 58,738, 55.7%
   * - worst setup, worst hold (ns)
     - +0.063, +0.0065
     - +0.089, +0.0073
     - +0.073, +0.0085
   * - clock latency, skew, port skew (ps)
     - 227, 34.2, 12.0
     - 222, 37.7, 13.5
     - 246, 36.3, 9.4
   * - power, IR drop
     - not run
     - 73.1 mW, 2.44%
     - 73.1 mW, 2.44%
   * - router markers, DRC
     - 0, 0
     - 0, 0
     - 0, 0

Run w04 is w03 again with the bench of f05b101 (mutants 28 of 30 and 19 of 20, coverage 99.7% of lines and 99.4% of branches) and ``--record``. Its verdict lines::

    PASS  slack        54 of 54 items passed, 881 s
    PASS  crossings    11 of 11 items passed, 924 s
    PASS  gatesim      24 of 24 items passed, 1936 s
    PASS  drc          3 of 3 items passed, 2003 s
    PASS  ir           2 of 2 items passed, 2048 s
    PASS  mutants      2 of 2 items passed, 2228 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pothole_mcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not checked or left open
------------------------

- The project's clock report measures the slew at every pin of the clock network, not only at the clock pins that sign-off reads. On the layouts of f12 and of the trial with the channels soft in the tree step before the stitch change, the typical corner read 66.7 and 70.0 ps at the input of a leaf buffer that the root drives directly (limit 60 ps). On f16 it reads 55.1 ps at most, and the report passes in every mode and corner. The margin is small, and bounding the distance between tree cells (f13, f14) gave about 900 tree buffers and brought the route overflow back.
- The ck_mc tree of f16 spreads 144 to 287 ps at SS over all sinks (125 ps). The registers on port paths sit within 9.7 ps of the mean, which is what the targets bound, and setup and hold are met; the spread costs hold buffers (2,537 in the tree step).
- The record check needs ``runs/signoff.csv``, which run w04 wrote with ``--record``.
