# RTL FAULTS
# One patch for each design review finding that the bench is meant to cover. Each must fail
# a run of the bench on the RTL. The bench reads the patched copy of the sources, so each fault
# is planted in that copy, after the change.
[[fault]]
name = "writer_stall"
build = "make eco-src && patch -d build/eco/src -p1 -s < tests/cases/faults/writer_stall.patch"
fails = "bench"

[[fault]]
name = "tracker_survival"
build = "make eco-src && patch -d build/eco/src -p1 -s < tests/cases/faults/tracker_survival.patch"
fails = "bench"

[[fault]]
name = "booking_late"
build = "make eco-src && patch -d build/eco/src -p1 -s < tests/cases/faults/booking_late.patch"
fails = "bench"

[[fault]]
name = "root_gates_reset"
build = "make eco-src && patch -d build/eco/src -p1 -s < tests/cases/faults/root_gates_reset.patch"
fails = "bench"

[[fault]]
name = "handshake_half"
build = "make eco-src && patch -d build/eco/src -p1 -s < tests/cases/faults/handshake_half.patch"
fails = "bench"

[[fault]]
name = "flags_first_write"
build = "make eco-src && patch -d build/eco/src -p1 -s < tests/cases/faults/flags_first_write.patch"
fails = "bench"

[[fault]]
name = "ready_before_enable"
build = "make eco-src && patch -d build/eco/src -p1 -s < tests/cases/faults/ready_before_enable.patch"
fails = "bench"

[[fault]]
name = "no_cull_ignored"
build = "make eco-src && patch -d build/eco/src -p1 -s < tests/cases/faults/no_cull_ignored.patch"
fails = "bench"

[[fault]]
name = "stale_marks"
build = "make eco-src && patch -d build/eco/src -p1 -s < tests/cases/faults/stale_marks.patch"
fails = "bench"

[[fault]]
name = "no_tolerance"
build = "make eco-src && patch -d build/eco/src -p1 -s < tests/cases/faults/no_tolerance.patch"
fails = "bench"

[[fault]]
name = "bank_gate_scrub"
build = "make eco-src && patch -d build/eco/src -p1 -s < tests/cases/faults/bank_gate_scrub.patch"
fails = "bench"

[[fault]]
name = "bank_gate_pass"
build = "make eco-src && patch -d build/eco/src -p1 -s < tests/cases/faults/bank_gate_pass.patch"
fails = "bench"

# CROSSINGS
# The crossings check reads connectivity alone, so the patched RTL is synthesized and linked,
# and written unplaced in place of the routed DEF. The item is named because an unstitched
# netlist also shows the reset pins in shift mode, which the routed design does not.
[[fault]]
name = "sync_stage"
build = "make eco-src && patch -d build/eco/src -p1 -s < tests/cases/faults/sync_stage.patch && make eco-synth && openroad -no_init -threads 1 -exit tests/cases/faults/link_netlist.tcl"
fails = "crossings:synchroniser/u_ahb.req"

# OWN CHECKS
# Each build damages one input of an own check in the copy, and the check runs as make or
# flow/flow.mk calls it, without the layout targets ahead of it.
[[fault]]
name = "scan_input_moved"
build = "python3 tests/cases/faults/move_scan_input.py build/eco/pnr/final.v"
command = "make -o build/eco/pnr/final.odb scan-shift"
says = "FAIL scan shift: 16 chains"
needs = ["build/eco/pnr/final.v"]

[[fault]]
name = "four_state_ready_reset"
build = "make eco-src && patch -d build/eco/src -p1 -s < tests/cases/faults/four_state_ready_reset.patch && make eco-synth"
command = "make four-state"
says = "FAIL four-state reset: 2 faults"

[[fault]]
name = "wire_on_m8"
build = "python3 tests/cases/faults/wire_on_m8.py build/eco/pnr/final.def"
command = "$PYTHON_EXE scripts/check_layers.py --def build/eco/pnr/final.def --gds build/eco/pnr/final.gds --platform build/kit/asap7 --kit-lyt $FLOW_HOME/platforms/asap7/KLayout/asap7.lyt --power signoff/power.toml"
says = "FAIL no routed shape or via above M7"
needs = ["build/eco/pnr/final.def", "build/eco/pnr/final.gds"]

[[fault]]
name = "register_late"
build = "python3 tests/cases/faults/late_register.py build/eco/pnr/reports/skew_slow.tsv"
command = "python3 scripts/check_skew.py --reports slow=build/eco/pnr/reports/skew_slow.tsv fast=build/eco/pnr/reports/skew_fast.tsv"
says = "FAIL skew clk slow"
needs = ["build/eco/pnr/reports/skew_slow.tsv", "build/eco/pnr/reports/skew_fast.tsv"]

# HAND-OFF VIEWS
# Release only. They judge the views in build/handoff, so make handoff must have run before the
# release sign-off. Each build damages one view in the copy, and the command runs that view's
# check on the files as they stand, so that no rule rebuilds the view from the layout first.
[[fault]]
name = "timing_view_output_early"
build = "python3 tests/cases/faults/short_clock_to_output.py build/handoff/views/hiz_cull_SS.lib --pin alloc_valid --ps 30"
command = "make handoff-check-timing-SS"
says = "FAIL timing view SS: clock_to_output_max at alloc_valid"
needs = ["build/handoff/views/hiz_cull_SS.lib"]
release = true

[[fault]]
name = "abstract_pin_missing"
build = "python3 tests/cases/faults/drop_abstract_pin.py build/handoff/views/hiz_cull.lef alloc_valid"
command = "make handoff-check-abstract"
says = "FAIL abstract: 992 pins against 993 in the DEF"
needs = ["build/handoff/src/final.def"]
release = true

[[fault]]
name = "shift_view_output_early"
build = "python3 tests/cases/faults/short_clock_to_output.py build/handoff/views/hiz_cull_shift_FF.lib --pin 'scan_out[15]' --ps 30"
command = "make handoff-check-timing-shift-FF"
says = "FAIL timing view shift FF: clock_to_output_max at scan_out[15]"
needs = ["build/handoff/views/hiz_cull_shift_FF.lib"]
release = true

[[fault]]
name = "pass_own_unqualified"
build = "make eco-src && patch -d build/eco/src -p1 -s < tests/cases/faults/pass_own_unqualified.patch"
command = "make pass-stale"
says = "FAIL stale pass owner"

# METAL-ONLY CHANGE
# Each of the first two plants one wrong connection in the change's gate-level patch and makes
# the change again on the base, and the proof against the new RTL's netlist must fail. The third
# turns a used flop's group off again in the changed DEF, which the spare check must see.
[[fault]]
patch = "tests/cases/faults/eco_hold_polarity.patch"
build = "make -o build/pnr/final.odb metal-layout"
fails = "equiv"
needs = ["build/pnr/final.def", "build/pnr/final.odb", "build/pnr/final.spef", "build/pnr/reports/spares.tsv", "build/pnr/reports/scan_chains.tsv"]

[[fault]]
patch = "tests/cases/faults/eco_wdata4_enable.patch"
build = "make -o build/pnr/final.odb metal-layout"
fails = "equiv"
needs = ["build/pnr/final.def", "build/pnr/final.odb", "build/pnr/final.spef", "build/pnr/reports/spares.tsv", "build/pnr/reports/scan_chains.tsv"]

[[fault]]
name = "group_gate_off"
build = "python3 tests/cases/faults/group_gate_off.py build/eco/pnr/final.def"
command = "python3 scripts/check_spares.py --def build/eco/pnr/final.def --plan build/eco/pnr/reports/spares.tsv --settings flow/hiz_cull/setup.tcl --platform build/kit/asap7 --used build/eco/pnr/reports/spares_used.tsv"
says = "the group is off with used flop"
needs = ["build/eco/pnr/final.def", "build/eco/pnr/reports/spares.tsv", "build/eco/pnr/reports/spares_used.tsv"]
