Layout f22: reserves restored, the ck_mc tree balanced, the ECO stage in the flow
=================================================================================

f22 is the layout of commit aef2985 (the last change to the RTL, synthesis or
flow), built by ``make final THREADS=4`` from synthesis. It takes in the RTL changes e477fd9 (reads of the
picked entry bounded at the queue depth) and 7c1a1ca (request ready counts the
header in admission whether or not it is accepted), the floorplan of run f19,
the tree changes of runs c03 and c04, a setup margin of 50 ps in the repairs,
trunk buffers every 60 um in the tree, and the post-route ECO stage, which
found nothing to repair and passed the routed database on unchanged.

Steps on the way
----------------

=====  ==================================================  ========  =====  ===========  =========  ====================
run    change                                              overflow  setup  hold         TT clock   ck_mc skew SS, port
                                                                     (ps)   (ps)         slew (ps)  registers (ps)
=====  ==================================================  ========  =====  ===========  =========  ====================
f16    layout of record before this work                   0 (1)     +58.2  +8.7         55.1       124.7, 8.8
base   new netlist of e477fd9, old floorplan and tree      0 (1)     +32.1  +7.7         65.5 fail  105.8, 15.5
f19    east retry-list regions, east end blocked           0         +41.0  +8.5         55.0       not read
f20    f19 with the ready fix and the 50 ps setup margin   0         +80.3  +7.9         82.0 fail  79.3, 14.4
f21    f20 with the tree changes of c04                    0         +80.9  +7.0         58.2       20.0, 7.9
f22    f21 with trunk buffers every 60 um                  0         +84.1  +8.9         40.3       25.7, 9.9
=====  ==================================================  ========  =====  ===========  =========  ====================

(1) with the lowered reserves M2 0.10, M4 0.05 and M6 0. Every other run has
M2 0.20, M4 0.15 and M6 0.15. Setup and hold are the flow's final report at
SS and FF; the clock figures are ``make check-clocks`` on the final DEF and the
flow's extraction. f22 was built twice, in the main work tree's build folder and in a
trial clone from the same placement (exp D), with byte-equal final DEFs.

In f20 the clock slew of 82 ps sat at the input of an SRAM clock buffer that
the tree hook had hung on a net of the clock gates' level. In f21 the worst
slew moved to the far end of the root net, which spans 165 um from
``clkbuf_0_ck_mc`` at x = 159 um to ``clkbuf_2_0_0_ck_mc`` at x = 69.6 um. A
buffer every 60 um on the trunk took it to 40.3 ps.

Routing at 4 and 8 threads
--------------------------

Global routing from the tree database of f22 gives 0 overflow at 4 and at 8
threads, and detailed routing leaves an empty marker report. The routed DEF at
8 threads is byte-equal to the one at 4 threads. The worst edges at the corner
of ``u_retry_list_s1c3`` and ``u_retry_list_s1c2`` are given in run f19 (21 to
3 and 22 to 2 tracks used, against 20 and 22 available).

The ck_mc tree of f22
---------------------

======  ======  ============  =========  ==================  ===============
mode    corner  latency (ps)  skew (ps)  port registers off  clock slew (ps)
                                         the mean (ps)
======  ======  ============  =========  ==================  ===============
func    SS      193.4-251.7   25.7       9.9                 48.8
func    TT      145.1-190.7   21.9       7.0                 40.3
func    FF      117.2-156.2   19.6       7.9                 38.5
shift   SS      193.4-251.7   25.7       9.9                 48.8
shift   TT      145.1-190.7   21.9       7.8                 40.3
shift   FF      117.2-156.2   19.6       8.7                 38.5
======  ======  ============  =========  ==================  ===============

The mbist figures equal those of func.

Against f16: the skew over all sinks at SS falls from 124.7 ps to 25.7 ps, the
clock slew at TT from 55.1 ps to 40.3 ps (19.7 ps of margin against 60), and
the port registers stay within 9.9 ps of the mean (f16: 8.8 ps at SS).

The hold buffers fall from 2,537 at the tree and 1,177 at global route (f16)
to 2,425 and 944, 9% fewer in all, which misses the aim of half. Most of them
pad scan hops from Q to the next flop's scan input that lie within the flow's
10 ps hold margin, between chain neighbours on different branches of the tree
whose shared clock path is only the root (run c03). Halving them needs a scan
stitch that follows the tree, or a smaller hold margin; neither was tried.

Open
----

- Hold buffers: 3,369 against an aim of under 1,857.
- The overflow check reads the first global route only; the reroutes after
  repair print their own figures, which nothing checks (none was over in f22).
