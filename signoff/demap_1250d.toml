include = ["signoff/demap_1250.limits.toml", "signoff/demap_1250_common.toml"]
name = "demap-1250d"
design = "build/revd/design.json"

# Revision D of the speed grade: a kind-3 beat (idle) is accepted and then ignored in every state,
# for a spatial detector that fills gaps inside a packet with idle beats. It is a metal-only ECO on
# the spare-cell speed grade's routed database: two spare gates clear the valid's input register
# on kind 3, and only the nets whose pins changed are routed again, on M2 to M7. Its design file
# names the patched copy of the RTL, bench, cases and model, and the speed grade's define.

[files]
synth = "build/demap_revd_synth/1_synth.v"
def = "build/demap_1250d/6_final.def"
gds = "build/demap_1250d/6_final.gds"

# METAL-ONLY CHANGE
[frozen]
start = "build/demap_1250/6_final.def"
keep = ["clock_tree", "outline", "pins", "pin_order", "base_layers"]
layers = ["M1"]
reason = """revision D rewires spare cells placed with the speed grade's base layers, and routes \
only the nets whose pins changed, on M2 to M7: every cell, fill included, stays in its place with \
its master, and M1 keeps its wires; the logic changes by design, and the equivalence of the ECO \
netlist with the patched RTL stands in for the logic check"""

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The valid's data net, the two kind bits, the two new nets and the used gates' tie net.
[[goal]]
figure = "nets_rerouted"
max = 6

# HAND-OFF VIEWS
# The committed views must equal those that make handoff builds from this layout.
[[rebuilt]]
committed = "handoff/1250d/*.lef"
built = "build/handoff/1250d/*.lef"

[[rebuilt]]
committed = "handoff/1250d/*.lib"
built = "build/handoff/1250d/*.lib"

[[rebuilt]]
committed = "handoff/1250d/*.sdc"
built = "build/handoff/1250d/*.sdc"

[[rebuilt]]
committed = "handoff/1250d/*_pin_order.txt"
built = "build/handoff/1250d/*_pin_order.txt"

[[rebuilt]]
committed = "handoff/1250d/MANIFEST"
built = "build/handoff/1250d/MANIFEST"

# PLANTED FAULTS
# The speed grade's faults that apply to revision D's netlist, layout, patched copy and views, one
# for each of revision D's own checks, and one each for the base layers and for a scan input moved
# onto the ECO's net. The speed grade's clock tree and utilization faults do not apply: revision D
# has the speed grade's tree and floorplan, and its own clock tree check reads the routed database.
[[fault]]
name = "revd_scan_enable_tied"
build = "python3 tests/faults/scan_enable_tied.py build/demap_1250d/6_final.v"
command = "make -o build/demap_1250d/6_final.v scan-shift CHECK_NETLIST=build/demap_1250d/6_final.v OWN_CHECKS=build/own_checks/1250d CHECK_THREADS=1"
says = "FAIL scan_shift: the shift simulation failed"
needs = ["build/demap_1250d/6_final.v"]

[[fault]]
name = "scan_input_on_eco_net"
build = "python3 tests/faults/scan_input_on_eco_net.py build/demap_1250d/6_final.v"
command = "make -o build/demap_1250d/6_final.v scan-shift CHECK_NETLIST=build/demap_1250d/6_final.v OWN_CHECKS=build/own_checks/1250d CHECK_THREADS=1"
says = "FAIL scan_shift"
needs = ["build/demap_1250d/6_final.v"]

[[fault]]
patch = "tests/faults/skid_valid_no_reset.patch"
command = "make revd-xcheck-rtl CHECK_THREADS=1"
says = "cycles with an unknown control output"

[[fault]]
name = "revd_slvt_swapped"
build = "python3 tests/faults/slvt_swapped.py build/demap_1250d/6_final.v"
command = "make -o build/demap_1250d/6_final.v slvt-share CHECK_NETLIST=build/demap_1250d/6_final.v"
says = "FAIL slvt_share"
needs = ["build/demap_1250d/6_final.v"]

[[fault]]
patch = "tests/faults/units_two_stages_late.patch"
command = "make revd-latency"
says = "LATENCY FAIL"

[[fault]]
name = "revd_cell_in_keepout"
build = "python3 tests/faults/cell_in_keepout.py build/demap_1250d/6_final.def --cell 'u_deint.u_output.llr_data\\[0\\]$_DFF_P_'"
command = "make revd-check-layout"
says = "FAIL keep-out"
needs = ["build/demap_1250d/6_final.def", "build/demap_revb/6_final.def"]

[[fault]]
name = "revd_llr_pin_moved_one_track"
build = "python3 tests/faults/pin_moved_one_track.py build/demap_1250d/6_final.def --pin 'llr_data[0]'"
command = "make revd-check-layout"
says = "FAIL pins"
needs = ["build/demap_1250d/6_final.def", "build/demap_revb/6_final.def"]

[[fault]]
name = "revd_clock_wire_dropped"
build = "python3 tests/faults/clock_wire_dropped.py build/demap_1250d/6_final.def"
command = "make revd-compare-routing"
says = "clock nets differ or are in one file only"
needs = ["build/demap_1250/6_final.def", "build/demap_1250d/6_final.def", "build/demap_1250d/6_2_routed_nets.txt"]

[[fault]]
name = "eco_input_swapped"
build = "python3 tests/faults/eco_input_swapped.py build/demap_1250d/6_final.v build/demap_1250d/6_1_spares_used.txt"
command = "make -o build/demap_1250d/6_final.v revd-equiv"
says = "FAIL revd-equiv: build/demap_1250d/6_final.v differs from the patched RTL"
needs = ["build/demap_1250d/6_final.v", "build/demap_1250d/6_1_spares_used.txt",
  "build/demap_revd_synth/1_synth.v", "build/demap_revd_synth/1_synth_stages/adders.v",
  "build/demap_revd_synth/1_synth_stages/cells.v", "build/demap_revd_synth/1_synth_stages/clean.v",
  "build/demap_revd_synth/1_synth_stages/filled.v", "build/demap_revd_synth/1_synth_stages/gathered.v",
  "build/demap_revd_synth/1_synth_stages/hints.lec", "build/demap_revd_synth/1_synth_stages/joined.v",
  "build/demap_revd_synth/1_synth_stages/ladder.txt", "build/demap_revd_synth/1_synth_stages/mapped.v",
  "build/demap_revd_synth/1_synth_stages/merged.v", "build/demap_revd_synth/1_synth_stages/picked.v",
  "build/demap_revd_synth/1_synth_stages/read.v", "build/demap_revd_synth/1_synth_stages/sized.v",
  "build/demap_revd_synth/1_synth_stages/sums.v", "build/demap_revd_synth/1_synth_stages/swept.v",
  "build/demap_revd_synth/1_synth_stages/tidied.v", "build/demap_revd_synth/1_synth_stages/w1.v",
  "build/demap_revd_synth/1_synth_stages/w2.v", "build/demap_revd_synth/1_synth_stages/w3.v",
  "build/demap_revd_synth/1_synth_stages/w4.v", "build/demap_revd_synth/1_synth_stages/w5.v",
  "build/demap_revd_synth/1_synth_stages/w6.v", "build/demap_revd_synth/1_synth_stages/words.v"]

[[fault]]
name = "revd_spare_input_untied"
build = "python3 tests/faults/spare_input_untied.py build/demap_1250d/6_final.def build/demap_1250d/6_final.v"
command = "make check-spares-1250d"
says = "FAIL spare ties"
needs = ["build/demap_1250d/6_final.def", "build/demap_1250d/6_final.v", "build/demap_1250/3_3_spares.txt", "build/demap_1250d/6_1_spares_used.txt"]

[[fault]]
name = "filler_removed"
build = "python3 tests/faults/filler_removed.py build/demap_1250d/6_final.def"
fails = "frozen"
needs = ["build/demap_1250d/6_final.def"]

# The copy of the RTL that revision D signs off with is remade from the damaged RTL and model.
[[fault]]
patch = "tests/faults/bank_address_off_by_one.patch"
build = "make revd-source"
fails = "bench"

[[fault]]
patch = "tests/faults/llr_rounding_moved.patch"
command = "make revd-cases-check"
says = "differs"

[[fault]]
patch = "tests/faults/pointer_sync_one_stage.patch"
build = "make -f Makefile -f tests/faults/faults.mk fault-netlist-def THREADS=1 BUILD=build/demap_1250 RTL_LIST=rtl/files_1250.f SDC_FUNC=constraints/demap_func_1250.sdc FAULT_DEFS=build/demap_1250d/6_final.def"
fails = "crossings:synchroniser/u_deint.u_write.write_gray"
release = true

[[fault]]
name = "speed_netlist_handed_off_as_1250d"
build = "cp build/handoff/1250/demap.v build/handoff/1250d/demap.v"
command = "make -o build/handoff/1250d/demap.gds -o build/handoff/1250d/demap.v -o build/handoff/1250d/demap.spef handoff-manifest-check HANDOFF_REVISION=1250d"
says = "demap.v differs"
needs = ["build/handoff/1250d/demap.gds", "build/handoff/1250d/demap.v", "build/handoff/1250d/demap.spef", "build/handoff/1250/demap.v"]

[[fault]]
name = "revd_abstract_pin_moved"
build = "python3 tests/faults/abstract_pin_moved.py build/handoff/1250d/demap.lef"
command = "make handoff-views-check-abstract HANDOFF_REVISION=1250d"
says = "FAIL abstract: tone_valid differs from the DEF pin"
needs = ["build/handoff/1250d/demap.lef", "build/handoff/1250d/demap.v", "build/demap_1250d/6_final.def"]
