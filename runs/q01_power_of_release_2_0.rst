Run q01: power of release 2.0 by group, unit, bank and macro
============================================================

``scripts/power_report.py`` reads what the sign-off wrote for a run (``report.json``, ``power/instances.tsv``, ``activity/activity.tcl``, ``power/macro*.lib`` and ``ir/*.voltage.csv``) and splits the power of the workload window at TT by group, unit, register bank and macro, with the drop at each macro and the worst cell on each rail. A register counts as clocked in every cycle when its clock pin toggles at its clock's density. The macros' clock-pin power is their Liberty clock energy (1.345 pJ on each edge) times the pin's density. The script stops when the instances do not add up to the sign-off's ``power_mw`` within 0.5%, and ``make power-report-fault`` drops one macro from a copy of the table and sees it fail (81.661 mW against 86.250 mW).

Run q01 is the script, as committed with this record, on the sign-off folders of run w26 (``make signoff`` on commit 229f80c, layout g05) at both grades.

.. list-table::
   :header-rows: 1

   * - group
     - DDR5-8000 (mW)
     - DDR5-6800 (mW)
   * - macros, the specification's figure
     - 21.760
     - 18.400
   * - macros, clock pin
     - 43.040
     - 36.599
   * - macros, other pins
     - 0.132
     - 0.112
   * - macros, leakage
     - 2.062
     - 2.062
   * - registers clocked in every cycle (6,456)
     - 8.834
     - 7.536
   * - registers behind the entry arrays' gates (2,700)
     - 0.317
     - 0.271
   * - clock gates (108)
     - 0.046
     - 0.039
   * - clock tree buffers
     - 4.123
     - 3.516
   * - other logic
     - 5.936
     - 5.067
   * - sum, equal to ``power_mw``
     - 86.250
     - 73.602
   * - outside the macros
     - 19.256
     - 16.429

Leakage is 2.215 mW at both grades: 2.062 mW in the macros, 0.085 mW in SLVT cells and 0.067 mW in LVT cells. The clock pins of the 16 macros draw 2.69 mW each at 1,000 MHz whether or not they are accessed, and the eight retry-list macros have no other pin activity in the window.

Registers clocked in every cycle, by unit, at DDR5-8000 (mW and flops):

.. code-block:: text

   u_admit                             1.040    810
   u_rowhit_s1                         0.804    634
   u_rowhit_s0                         0.803    634
   u_entry_array_s0                    0.730    540
   u_entry_array_s1                    0.728    540
   u_picker_s0                         0.601    271
   u_picker_s1                         0.549    271
   u_ingress                           0.419    221
   u_cfg_cdc                           0.345    387
   u_header_store_s1                   0.301    185
   u_header_store_s0                   0.254    185
   u_retry_list_s1c1 (each of 8)       0.194    153

The largest banks are the open-row tables' rows (2 x 576 flops, 1.445 mW), the entry ages (2 x 378, 1.052 mW, loaded at every allocation), the granted-tag and owed-tag vectors (2 x 256, 0.648 mW, loaded from the admission loop), the pickers' group keys and the retry lists' head entries (8 x 72, 0.73 mW).

Drop at the macros, DDR5-8000, mV (VDD, VSS):

.. code-block:: text

   u_header_store_s0.u_slice0.u_macro   19.7    9.3
   u_header_store_s0.u_slice1.u_macro   12.2   13.7
   u_header_store_s0.u_slice2.u_macro   17.5   16.4
   u_header_store_s0.u_slice3.u_macro   17.2   12.2
   u_header_store_s1.u_slice0.u_macro   20.1   11.2
   u_header_store_s1.u_slice1.u_macro   12.7   16.6
   u_header_store_s1.u_slice2.u_macro   17.9   18.6
   u_header_store_s1.u_slice3.u_macro   17.5   14.7
   u_retry_list_*.u_sram.u_macro        2.7 to 4.3
   VDD: worst 20.1 at u_header_store_s1.u_slice0.u_macro; worst standard cell 7.0 at FILLER_6_2254
   VSS: worst 18.6 at u_header_store_s1.u_slice2.u_macro; worst standard cell 5.2 at FILLER_51_4036

At DDR5-6800 the worst drop is 17.2 mV on VDD (the same slice) and 15.9 mV on VSS.

These figures are the reasons for release 2.1's changes (*Specification of POTHOLE-MCS*, Power recovery): the retry-list macros' clock pins (21.5 mW at DDR5-8000), the open-row tables, the retry lists and the configuration crossing (1.45, 1.55 and 0.35 mW of registers that hold in most cycles), and the grid at the header columns.
