ECO stage on the routed databases
=================================

E-1 added the stage ``5_2_eco`` between routing and the final stage at both
levels, and ran the whole flow with it on commit 382c1a8 (``make
xpic_top-final``, 8 threads). It mends the misses of the partition's first
sign-off run (W-1) on the routed database, and routes only the nets that
change.

Cause
-----

The W-1 hold miss did not show in the flow at all: the flow read +0.109 ns
where sign-off read -0.012 ns on the same layout. The difference is the
extraction. The router's own extractor gave the SRAM clock net
``clknet_2_0_0_clk_sram`` 698 ohm, and OpenROAD's extractor, which sign-off
runs, gave 1,422 ohm with the same rules file. An OpenROAD extraction of the
final DEF reproduced sign-off's typical SPEF byte for byte apart from its
header. The clock branch to the SRAMs then arrives 0.15 ns later, which
eats the hold margin at the history SRAM's ``A_DIN``.

Fix
---

- The ECO and final stages take their parasitics from an OpenROAD session
  on the stage's DEF (``flow/common/extract.tcl``), with the slow and fast
  files scaled as before. The final figures, the partition's timing views
  and flat timing all read these files now.
- The ECO repairs hold with 40 ps in hand, buffers every input port that
  drives logic, gives every output port that a flop drives (or that shares
  its net with another port) a buffer of its own, buffers SRAM input pins
  whose slew the wire sets, and repairs slew, capacitance and setup.
- In the partition, the scan outputs are held to a slew of 0.3 ns and a
  budget 1.3 ns tighter than the constraints' 3.03 ns, in the ECO only. Set
  in the constraints, the slew limit alone moved placement far enough that
  global routing read 43 overflow edges and -0.962 ns, against 8 and
  -0.430 ns without it.
- The top buffers the partitions' scan outputs at their pins (a
  ``sg13g2_buf_8``), as it already did for the other outputs.

A scan chain that ended on ``u_fir.y_hi[5]`` put ``scan_out[0]`` on the net
of ``out_hi[5]``. The partition's timing view then coupled the two pins and
gave ``scan_out[0]`` the late delay of ``out_hi[5]``'s largest load, 4.86 ns
against 3.51 ns, and the top missed its port budget by 0.83 ns. A first
split that moved the port to a new net left the port's name on the inner
net, and sign-off's ``rtl`` check found a loop through ``out_hi[5]``; the
split now renames the inner net, and the layout netlist proves equal to the
RTL.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - xpic_beam before
     - xpic_beam after
     - xpic_top before
     - xpic_top after
   * - setup, slow (ns)
     - +0.096
     - +0.073
     - +0.111
     - +0.094
   * - hold, fast (ns)
     - -0.012
     - +0.105
     - +0.079
     - +0.056
   * - slew, load and fanout misses
     - 9
     - 0
     - 0
     - 0
   * - input ports without a buffer
     - 40
     - 0
     - 13
     - 0
   * - output ports without a buffer
     - 51
     - 0
     - 207
     - 0
   * - rounds, time
     -
     - 2, 144 s
     -
     - 2, 61 s
   * - router violations, antennas
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The partition's "before" setup is with its real scan-output budget; the
stage's own log shows -0.473 ns, which is the tighter budget that the ECO
sets for the scan outputs. The final stages then read setup +0.073 ns and
hold +0.078 ns for the partition, +0.092 ns and +0.056 ns for the top.

::

   ECO round 1: setup slow -0.473 ns, hold fast -0.012 ns, 9 limit misses, 40 input and 51 output ports without a buffer
   ECO 974 nets touched, 243 wires taken off
   ECO after: setup slow 0.073 ns, hold fast 0.105 ns, 0 limit misses, 0 input and 0 output ports without a buffer
   ECO 2 rounds, router violations 0, antennas 0, wiring faults 0, 144 s
