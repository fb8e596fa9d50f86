Memory BIST on the final netlists of both levels
================================================

The memory BIST controller sits in the top and the 64 register-file macros and
their collars sit in the lanes, so the BIST path crosses the lane boundary
twice. The sign-off command's gate-level check never ran that path with both
routed netlists together. For the top it simulates the final netlist with the
lanes taken from the RTL, and for the lane it simulates the lane's final
netlist under the top's RTL. Its last run of the top reads::

  flat.sv          flattened from build/signoff/isu/layout/final.v, module isu alone
  compiled with    .../gatesim/final/flat.sv ... rtl/isu_lane.sv ... rtl/isu.sv tb/isu_tb.sv
  final/test=bist       pass   passes from seed1, seed2, seed3, ones
  final/test=bist_fail  pass   passes from seed1, seed2, seed3, ones

Its ``bist_fail`` run also uses the bench's default seed, which plants the
stuck bit in lane 1.

We therefore ran the bench's two BIST runs on the top's final netlist
(``build/isu/final.v``) with the lane's routed netlist
(``build/signoff/isu_lane/layout/final.v``) in all eight lanes. Together they
hold 190,328 cells and 64 macros. The cells run on the kit's models and the
macros on the bench's model, from unknown start values and at zero delay,
with ``scan_en`` and ``test_mode`` at 0.

Commands
--------

::

  make bist-gate
  make bist-gate BIST_TOP_NETLIST=... BIST_LANE_NETLIST=...

The target writes the file list, the cell models and a monitor into
``build/bist-gate`` and runs the simulator with two threads
(``BIST_GATE_THREADS``). The monitor is bound into the bench and prints
``mbist_pass`` at every rise of ``mbist_done`` and every MBIST_FAIL register
that the ring reads back. The pass run is ``+test=bist``. It must end with
BENCH PASS, ``mbist_pass`` at 1 after both BIST runs, ``mbist_cycles`` equal to
the RTL's 1286 and every MBIST_FAIL register at 00. The fault run is
``+test=bist_fail +seed=7``, which sticks bit 21 of word 37 of macro 7 in
``u_lane7`` at 1. It must end with BENCH PASS, ``mbist_pass`` at 0 and exactly
bit 7 of the MBIST_FAIL register of lane 7 set after both runs, and every fail
bit set after the two runs with a bit stuck in all 64 macros. Either run
failing fails the target, as does a missing netlist, a netlist with other
modules than expected or a run longer than 900 s.

Results
-------

Top netlist sha256 ``1ca37a36039f70b2...``, lane netlist ``da8d30c0336c4a20...``::

  bist-gate pass run (+test=bist): PASS, mbist_done in 2 runs with mbist_pass [1, 1],
    1286 cycles (RTL 1286), MBIST_FAIL lanes 0-7 read 00/00/00/00/00/00/00/00, 2.2 s
  bist-gate fault run (+test=bist_fail +seed=7): CAUGHT, stuck bit in u_lane7 macro 7,
    mbist_pass [0, 0] in its 2 runs, MBIST_FAIL lanes 0-7 read 00/00/00/00/00/00/00/80;
    all 64 macros stuck: mbist_pass [0, 0], read ff/ff/ff/ff/ff/ff/ff/ff, 2.2 s

``mbist_done`` rises at the same time in the RTL and in the netlists, and the
read-backs agree. The RTL column comes from the same simulator with the
monitor added.

================================ ================== ==================
Figure                           RTL                Final netlists
================================ ================== ==================
``mbist_cycles``                 1286               1286
First ``mbist_done``             1698.124 ns        1698.124 ns
Fault run, lane 7 MBIST_FAIL     80                 80
Fault run, other lanes           00                 00
Run time, pass and fault run     0.7 s, 0.7 s       2.2 s, 2.2 s
================================ ================== ==================

The whole target takes 5 s and at most 0.44 GB, so the simulator is fast
enough and no compiled alternative was tried.

Bad inputs
----------

The check was seen to fail on two edited copies of the lane netlist, given
through ``BIST_LANE_NETLIST``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Edit
     - Verdict
   * - Output buffer of ``mbist_fail[7]`` driven from 0
     - Fault run FAIL with ``mbist_pass [1, 1]`` and the bench's ``mbist_pass
       is 1``. The pass run still passes
   * - Bit 63 of the write data of macros 6 and 7 (one net) tied to 0
     - Pass run FAIL with ``mbist_pass [0, 0]`` and c0 read back in every
       lane. The fault run fails as well

What went unchecked
-------------------

* Delays. Both runs are zero-delay, and timing rests on the sign-off timing
  checks.
* Start states other than unknown values. The sign-off check's random and
  all-ones starts were not repeated here.
* The bench's other ten runs on the two netlists together, and scan.
* The kit's register file itself. The macro is the bench's model with its
  stuck-bit injection on reads.
