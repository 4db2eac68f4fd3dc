include = "signoff/xpic_top.limits.toml"
design = "designs/xpic_top.json"
patience = 3                   # 7.3 mm2 of flat layout for the decks and extraction

# The kit's extra rules run on one core at this area; asked for here, they
# ran 106 minutes and were ended by the out-of-memory killer at 25.6 GB
# (runs: The kit's decks in tiles, KD-3), and a release leaves them out above
# 10,000 cells, so this run leaves them out too (signoff/pending,
# kit_extra_rules). make kit-decks runs them, with the main rules, on this
# level's GDS cut into tiles, as a step of make signoff.
[decks]
extra_rules = false

[vars]
beam = "build/xpic_beam"   # the partition's build, whose views the top reads

[files]
synth = "build/xpic_top/1_synth.v"
def = "build/xpic_top/6_final.def"
gds = "build/xpic_top/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/xpic_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xpic_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/xpic_top_mbist.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "xpic_beam"
lef = "$beam/views/xpic_beam.lef"
gds = "$beam/views/xpic_beam.gds"
lib = { slow = "$beam/views/xpic_beam.slow.lib", typical = "$beam/views/xpic_beam.typ.lib", fast = "$beam/views/xpic_beam.fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous resets, each released through reset synchronizers in the domains it clears"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode holds every synchronized reset inactive, so the scan chains never see either reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_serial.request"]
modes = ["func", "mbist"]
reason = "ring request into clk, four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_regs.ack"]
modes = ["func", "mbist"]
reason = "acknowledge back into ring_clk, four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_serial.held"]
modes = ["func", "mbist"]
reason = "held word, loaded at a ring_clk edge that takes a command, with the ring idle, out of its own reset and seeing the clk domain running, or at the edge at which ring_rst_n asserts; clk reads it only after the synchronized request rises, within four clk cycles, so before the next ring_clk edge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_regs.read_data"]
modes = ["func", "mbist"]
reason = "read data, held by clk until the request falls and taken by the ring only after the synchronized acknowledge"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# POWER
# The ten feed points of each rail: both ends of its five TopMetal2 straps,
# at the contract positions for the 3415.68 um die (flow/common/contract.tcl).
[power]
sources.VDD = [["TopMetal2", 242.56, 1], ["TopMetal2", 242.56, 2047.76], ["TopMetal2", 936.73, 1], ["TopMetal2", 936.73, 2047.76], ["TopMetal2", 1630.91, 1], ["TopMetal2", 1630.91, 2047.76], ["TopMetal2", 2305.40, 1], ["TopMetal2", 2305.40, 2047.76], ["TopMetal2", 2999.58, 1], ["TopMetal2", 2999.58, 2047.76]]
sources.VSS = [["TopMetal2", 589.64, 1], ["TopMetal2", 589.64, 2047.76], ["TopMetal2", 1283.82, 1], ["TopMetal2", 1283.82, 2047.76], ["TopMetal2", 1958.32, 1], ["TopMetal2", 1958.32, 2047.76], ["TopMetal2", 2652.49, 1], ["TopMetal2", 2652.49, 2047.76], ["TopMetal2", 3346.67, 1], ["TopMetal2", 3346.67, 2047.76]]

# HAND-OFF VIEWS
# The manifest of the released views, against the one that make handoff
# writes from this checkout.
[[rebuilt]]
committed = "runs/handoff_manifest.txt"
built = "build/handoff/MANIFEST.txt"

# FAULTS
# Each patch below rebuilds the top's bench, about four minutes, so these
# run at a release.
[[fault]]
patch = "tests/faults/ring_reset_config.patch"
release = true
fails = "bench:run/test=reset_ring"

[[fault]]
patch = "tests/faults/ring_toggle.patch"
release = true
fails = "bench:run/test=init_bist"

[[fault]]
patch = "tests/faults/align_window8.patch"
release = true
fails = "bench:run/test=align"

[[fault]]
patch = "tests/faults/iso_no_init.patch"
release = true
fails = "bench:run/test=init_bist"

[[fault]]
patch = "tests/faults/ring_reset_loads.patch"
release = true
fails = "bench:run/test=reset_xfer"

[[fault]]
patch = "tests/faults/ring_run_assumed.patch"
release = true
fails = "bench:run/test=reset_both"

[[fault]]
patch = "tests/faults/align_wait_all.patch"
release = true
fails = "bench:run/test=align"

[[fault]]
patch = "tests/faults/bist_reopen_ready.patch"
release = true
fails = "bench:run/test=init_bist"

# COMMAND FAULTS
# A copy keeps only the report of a sign-off run, so the IR runs are made
# again before their currents and drops are judged.
[[fault]]
name = "narrow_top_rails"
build = "python3 tests/faults/narrow_wires.py build/xpic_top/6_final.def build/xpic_top/6_final.def --net VSS --layer Metal1 --factor 0.5"
command = "signoff run signoff/xpic_top.toml --only power,ir -j 4 --out build/signoff/xpic_top.ir && python3 checks/current_density.py build/signoff/xpic_top.ir"
says = "FAIL current density:"
needs = ["build/xpic_top/6_final.def", "build/xpic_beam/views/xpic_beam.gds"]
release = true                 # the top's IR run, 6 minutes

[[fault]]
name = "narrow_top_straps"
build = "python3 tests/faults/narrow_wires.py build/xpic_top/6_final.def build/xpic_top/6_final.def --net VSS --layer TopMetal2 --factor 0.5"
command = "signoff run signoff/xpic_beam.toml --only power,ir -j 4 --out build/signoff/xpic_beam.r0 && signoff run signoff/xpic_beam.toml --only power,ir -D placement=my -j 4 --out build/signoff/xpic_beam.my && signoff run signoff/xpic_top.toml --only power,ir -j 4 --out build/signoff/xpic_top.ir && python3 checks/flat_ir.py build/signoff/xpic_top.ir --r0 build/signoff/xpic_beam.r0 --my build/signoff/xpic_beam.my"
says = "FAIL flat drop:"
needs = ["build/xpic_top/6_final.def", "build/xpic_beam/6_final.def", "build/xpic_beam/views/xpic_beam.gds"]
release = true                 # three IR runs, 10 minutes

[[fault]]
name = "hidden_boundary"
build = "python3 tests/cases/flat_damage.py --netlist build/xpic_beam/views/xpic_beam.v --spef build/xpic_beam/views/xpic_beam.slow.spef --top-netlist build/xpic_top/views/xpic_top.v --constraints constraints --out build/faults/flat && cp build/faults/flat/false_path/xpic_top_common.sdc constraints/"
command = "THREADS=6 sta -no_splash -exit checks/flat_timing.tcl"
says = "FAIL func slow setup top_to_partition: no paths"
needs = ["build/xpic_top/views/xpic_top.v", "build/xpic_top/views/xpic_top.slow.spef", "build/xpic_top/views/xpic_top.fast.spef",
         "build/xpic_beam/views/xpic_beam.v", "build/xpic_beam/views/xpic_beam.slow.spef", "build/xpic_beam/views/xpic_beam.fast.spef"]

# The tree's worst clock pin sees 283 to 373 ps at the slow corner, the
# shielded entry and release 1.1, against a damaged limit of 100 ps.
[[fault]]
name = "clock_slew_limit"
build = "python3 tests/cases/flat_damage.py --netlist build/xpic_beam/views/xpic_beam.v --spef build/xpic_beam/views/xpic_beam.slow.spef --top-netlist build/xpic_top/views/xpic_top.v --constraints constraints --out build/faults/flat --clock-slew 0.1 && cp build/faults/flat/clock_slew/xpic_top_common.sdc constraints/"
command = "THREADS=6 sta -no_splash -exit checks/insertion_delay.tcl"
says = "FAIL func slow clock slew:"
needs = ["build/xpic_top/views/xpic_top.v", "build/xpic_top/views/xpic_top.slow.spef", "build/xpic_top/views/xpic_top.fast.spef",
         "build/xpic_beam/views/xpic_beam.v", "build/xpic_beam/views/xpic_beam.slow.spef", "build/xpic_beam/views/xpic_beam.fast.spef"]

[[fault]]
name = "crossed_chains"
build = "python3 tests/cases/scan_damage.py xpic_top build/xpic_top/views/xpic_top.v build/xpic_top/views/xpic_top.v --beam-netlist build/xpic_beam/views/xpic_beam.v --kind swap --chains 32,33 --position 100"
command = "python3 checks/scan_shift.py xpic_top --netlist build/xpic_top/views/xpic_top.v --beam-netlist build/xpic_beam/views/xpic_beam.v"
says = "FAIL chain 32:"
needs = ["build/xpic_top/views/xpic_top.v", "build/xpic_beam/views/xpic_beam.v"]

[[fault]]
name = "late_output_arc"
build = "python3 tests/cases/handoff_damage.py lib-arc build/handoff/xpic_top.slow.lib build/handoff/xpic_top.slow.lib --pin 'rtr_hi[0]' --delta 1.0"
command = "HANDOFF=build/handoff FLAT_CONSTRAINTS=build/handoff READBACK_OUT=build/handoff_check THREADS=4 TOP_NETLIST=build/handoff/xpic_top.v BEAM_NETLIST=build/handoff/xpic_beam.v TOP_SPEF_SLOW=build/handoff/xpic_top.slow.spef TOP_SPEF_FAST=build/handoff/xpic_top.fast.spef BEAM_SPEF_SLOW=build/handoff/xpic_beam.slow.spef BEAM_SPEF_FAST=build/handoff/xpic_beam.fast.spef sta -no_splash -exit checks/liberty_readback.tcl"
says = "FAIL slow setup:"
needs = ["build/handoff/xpic_top.v", "build/handoff/xpic_beam.v", "build/handoff/xpic_top.slow.lib", "build/handoff/xpic_top.fast.lib",
         "build/handoff/xpic_top.slow.spef", "build/handoff/xpic_top.fast.spef", "build/handoff/xpic_beam.slow.spef", "build/handoff/xpic_beam.fast.spef"]

[[fault]]
name = "shifted_pin"
build = "python3 tests/cases/handoff_damage.py lef-shift build/handoff/xpic_top.lef build/handoff/xpic_top.lef --pin 'chn_hi[0]' --dx 0.48"
command = "python3 checks/lef_readback.py --map $FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map --level xpic_top build/handoff/xpic_top.lef build/handoff/xpic_top.gds --level xpic_beam build/handoff/xpic_beam.lef build/handoff/xpic_beam.gds"
says = "FAIL xpic_top pins:"
needs = ["build/handoff/xpic_top.gds", "build/handoff/xpic_beam.gds"]

# A wire of ring_update beside clk at minimum spacing, inside clk's shields.
[[fault]]
name = "clock_neighbour"
build = "GOOD_DEF=build/xpic_top/6_final.def BAD_DEF=build/xpic_top/6_final.def PARTITION_LEF=build/xpic_beam/views/xpic_beam.lef openroad -exit -no_init tests/faults/clock_neighbour.tcl"
command = "CLOCK_COUPLING_OUT=build/clock_coupling openroad -exit -no_init checks/clock_coupling.tcl"
says = "FAIL coupling clk:"
needs = ["build/xpic_top/6_final.def", "build/xpic_beam/views/xpic_beam.lef", "build/xpic_beam/views/xpic_beam.slow.lib", "build/xpic_beam/views/xpic_beam.fast.lib"]
