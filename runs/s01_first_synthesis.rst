Run s01: first synthesis and the choice of QUEUE_DEPTH
======================================================

Run s01 was the first synthesis of the whole block, at commit 6c5ebe5 with QUEUE_DEPTH = 64, the default of the architecture. Its purpose was to count cells and flops, since the architecture sets QUEUE_DEPTH within 48 to 64 to come nearest the 50,000-cell target, and the 16 chains of 600 flops give room for 9,600 flops.

Cause
-----

At QUEUE_DEPTH = 64 the block came out at 54,579 cells and 9,628 flops, which is 9% over the cell target and 28 flops over the chain room. The synthesis script's threshold count (macros not counted) read::

    SLVT share 5.3% of 54563 cells

With 9,628 flops, 16 chains could not stay within 600 flops each, so the depth had to come down whatever the cell count.

Fix
---

We synthesized the same commit at QUEUE_DEPTH = 56, 55, 54 and 52 (runs s02 to s05). The flop counts of all five runs fit 5,020 + 72 x QUEUE_DEPTH exactly. Each entry step of both subchannels costs 72 flops, which are 35 entry flops and one registered ready bit per subchannel, and about 300 to 600 cells. The script's summary at 54 (``vt_share.txt``, macros not counted) read::

    cells 49723 flops 8908 clock_gates 108 slvt 3089 slvt_pct 6.2

QUEUE_DEPTH = 54 comes nearest 50,000 cells (49,739, which is 261 under) and leaves 692 flops of chain room, so it is the default. At 55 the block is 330 cells over the target. By the flops alone the depth could go up to 63.

.. list-table::
   :header-rows: 1

   * - run
     - QUEUE_DEPTH
     - cells
     - flops
     - clock gates
     - SLVT
     - area (um2)
     - estimated miss (ps)
     - ideal worst slack (ps)
   * - s01
     - 64
     - 54,579
     - 9,628
     - 128
     - 5.3%
     - 10,820
     - 20
     - not recorded
   * - s02
     - 56
     - 50,629
     - 9,052
     - 112
     - 5.5%
     - 10,300
     - 23
     - -36
   * - s03
     - 55
     - 50,330
     - 8,980
     - 110
     - 5.0%
     - 10,238
     - 24
     - -97
   * - s04
     - 54
     - 49,739
     - 8,908
     - 108
     - 6.2%
     - 10,160
     - 20
     - -30
   * - s05
     - 52
     - 48,771
     - 8,764
     - 104
     - 5.6%
     - 10,042
     - 24
     - -88

The cells include the 16 macros. The area is the Liberty area of cells and macros (at 64, 7,466 um2 of cells and 3,354 um2 of macros). The estimated miss is the synthesis estimate of the layout at SS (wires, clock tree and port buffers). The ideal worst slack has ideal clocks and fan-out wires, before any repair, and it moves by tens of picoseconds between depths with the mapping rather than with the depth.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - QUEUE_DEPTH 64 (s01)
     - QUEUE_DEPTH 54 (s04)
     - target
   * - cells
     - 54,579
     - 49,739
     - about 50,000
   * - flops
     - 9,628
     - 8,908
     - 9,600 (16 x 600)
   * - chain room left
     - -28
     - 692
     - 
   * - SLVT share
     - 5.3%
     - 6.2%
     - at most 35%

What was not checked
--------------------

The slack figures of a synthesis are estimates, not timing. At every depth the estimate's latest path ran from ``hresetn`` to the first stage of its synchronizer into ``ck_mc``, which the constraints bound by a maximum delay rather than by the clock. The placement of run p01 meets every maximum-delay path. The front-end units (admission, retry lists and grant) of these runs predate the owed vector and the head-time counters, which add 320 flops, and the netlist of run p01 has 64 retry-list flops fewer than s04. *Specification of POTHOLE-MCS*, section "Scan and flop budget", carries the budget with both.
