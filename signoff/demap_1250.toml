include = ["signoff/demap_1250.limits.toml", "signoff/demap_1250_common.toml"]
name = "demap-1250"
design = "design_1250.json"

# The 1.25 GHz speed grade of revision B: revision B's function (its LLR sign, bench, cases and
# model) with E9 of the joint demappers split in two, selected by the design file's define,
# synthesized at 800 ps and laid out afresh in revision B's outline and pins, with spare cells for
# later metal-only changes. Its own limits hold
# the demap clock at 800 ps, revision B's port budgets in ns and the macros' power scaled by the
# clock ratio. Bumps, macros, scan ports and crossings are those of the 1.125 GHz block.

[files]
synth = "build/demap_1250/1_synth.v"
def = "build/demap_1250/6_final.def"
gds = "build/demap_1250/6_final.gds"

# HAND-OFF VIEWS
# The committed views must equal those that make handoff builds from this layout.
[[rebuilt]]
committed = "handoff/1250/*.lef"
built = "build/handoff/1250/*.lef"

[[rebuilt]]
committed = "handoff/1250/*.lib"
built = "build/handoff/1250/*.lib"

[[rebuilt]]
committed = "handoff/1250/*.sdc"
built = "build/handoff/1250/*.sdc"

[[rebuilt]]
committed = "handoff/1250/*_pin_order.txt"
built = "build/handoff/1250/*_pin_order.txt"

[[rebuilt]]
committed = "handoff/1250/MANIFEST"
built = "build/handoff/1250/MANIFEST"

# PLANTED FAULTS
# Those of signoff/demap.toml and of revision B's and the base's hand-off that apply to a fresh
# layout, planted in the speed grade's own build, and one for each of its own checks. A command
# that goes through make names the layout files it reads with --old-file (through SPEED_MAKE_ARGS
# for the inner make of make speed-TARGET), so that the copy never starts a layout run.
[[fault]]
name = "scan_enable_tied"
build = "python3 tests/faults/scan_enable_tied.py build/demap_1250/4_place.v"
command = "make speed-scan-shift CHECK_THREADS=1 SPEED_MAKE_ARGS=--old-file=build/demap_1250/4_place.v"
says = "FAIL scan_shift: the shift simulation failed"
needs = ["build/demap_1250/4_place.v"]

[[fault]]
patch = "tests/faults/skid_valid_no_reset.patch"
command = "make speed-xcheck-rtl CHECK_THREADS=1"
says = "cycles with an unknown control output"

# The routed database cannot serve: its extraction refuses a pin that no wire reaches. In the speed
# grade's tree the net three buffers up from the register's leaf is the root buffer's own, so the
# check fails on a register there ("no clock tree ... drives 1 clock pins") before it measures skew.
[[fault]]
name = "clock_pin_on_trunk"
build = "make -f Makefile -f tests/faults/faults.mk fault-clock-trunk THREADS=1 BUILD=build/demap_1250"
command = "make speed-clock-tree CHECK_DB=build/demap_1250/5_cts.odb CHECK_THREADS=1 THREADS=1 SPEED_MAKE_ARGS=--old-file=build/demap_1250/5_cts.odb"
says = "FAIL clock_tree"
needs = ["build/demap_1250/5_cts.odb"]

[[fault]]
name = "slvt_swapped"
build = "python3 tests/faults/slvt_swapped.py build/demap_1250/4_place.v"
command = "make speed-slvt-share SPEED_MAKE_ARGS=--old-file=build/demap_1250/4_place.v"
says = "FAIL slvt_share"
needs = ["build/demap_1250/4_place.v"]

# The speed grade keeps revision B's outline: its utilization check fails on any other.
[[fault]]
name = "outline_moved_one_site"
build = "python3 tests/faults/outline_moved_one_site.py build/own_checks/1250/2_floorplan.def"
command = "make speed-utilization SPEED_MAKE_ARGS='--old-file=build/own_checks/1250/2_floorplan.def --old-file=build/demap_1250/1_synth.v'"
says = "not the fixed outline"
needs = ["build/own_checks/1250/2_floorplan.def", "build/demap_1250/1_synth.v", "build/demap_1250/3_3_spares.txt"]

# Two more stages ahead of the banks: 15 demap cycles in the speed grade, past the bound of 13.
[[fault]]
patch = "tests/faults/units_two_stages_late.patch"
command = "make speed-latency"
says = "LATENCY FAIL"

[[fault]]
name = "cell_in_keepout"
build = "python3 tests/faults/cell_in_keepout.py build/demap_1250/6_final.def --cell 'u_deint.u_output.llr_data\\[0\\]$_DFF_P_'"
command = "make check-layout-1250"
says = "FAIL keep-out"
needs = ["build/demap_1250/6_final.def", "build/demap_revb/6_final.def"]

[[fault]]
name = "llr_pin_moved_one_track"
build = "python3 tests/faults/pin_moved_one_track.py build/demap_1250/6_final.def --pin 'llr_data[0]'"
command = "make check-layout-1250"
says = "FAIL pins"
needs = ["build/demap_1250/6_final.def", "build/demap_revb/6_final.def"]

[[fault]]
patch = "tests/faults/llr_rounding_moved.patch"
command = "make cases-check"
says = "files do not match"

[[fault]]
patch = "tests/faults/bank_address_off_by_one.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pointer_sync_one_stage.patch"
build = "make -f Makefile -f tests/faults/faults.mk fault-netlist-def THREADS=1 BUILD=build/demap_1250 RTL_LIST=rtl/files_1250.f SDC_FUNC=constraints/demap_func_1250.sdc FAULT_DEFS=build/demap_1250/6_final.def"
fails = "crossings:synchroniser/u_deint.u_write.write_gray"
release = true

[[fault]]
name = "revb_netlist_handed_off_as_1250"
build = "cp build/handoff/revb/demap.v build/handoff/1250/demap.v"
command = "make -o build/handoff/1250/demap.gds -o build/handoff/1250/demap.v -o build/handoff/1250/demap.spef handoff-manifest-check HANDOFF_REVISION=1250"
says = "demap.v differs"
needs = ["build/handoff/1250/demap.gds", "build/handoff/1250/demap.v", "build/handoff/1250/demap.spef", "build/handoff/revb/demap.v"]

[[fault]]
name = "abstract_pin_moved"
build = "python3 tests/faults/abstract_pin_moved.py build/handoff/1250/demap.lef"
command = "make handoff-views-check-abstract HANDOFF_REVISION=1250"
says = "FAIL abstract: tone_valid differs from the DEF pin"
needs = ["build/handoff/1250/demap.lef", "build/handoff/1250/demap.v", "build/demap_1250/6_final.def"]

[[fault]]
name = "spare_input_untied"
build = "python3 tests/faults/spare_input_untied.py build/demap_1250/6_final.def build/demap_1250/6_final.v"
command = "make check-spares-1250"
says = "FAIL spare ties"
needs = ["build/demap_1250/6_final.def", "build/demap_1250/6_final.v", "build/demap_1250/3_3_spares.txt"]
