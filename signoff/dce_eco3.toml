# Sign-off configuration of the ECO of release 1.5 on run 17's final database. The limits are the specification's
# locked file, as for dce and the earlier ECOs; everything else follows dce_eco2.toml, apart from the design, which is
# the copy with release 1.5's patches that make builds in build/eco3, the frozen start and the faults.
include = "signoff/dce.limits.toml"
design = "build/eco3/design.json"

# The clocks check ran up to 6,313 s beside one other sign-off.
patience = 4

[vars]
stage = "6_final"
results = "build/flow/results/asap7/dce/eco3"
start = "build/flow/results/asap7/dce/eco2"

[files]
synth = "$results/1_2_yosys.v"
def = "$results/$stage.def"
gds = "$results/6_final.gds"

# FROZEN
# Everything but the three gates and the nets that the ECO script changes is held to run 17's layout.
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# The estimate, from the cone of start_pending in the start's routed netlist: three OAI22 gates added, one for each
# start_pending flop, nothing removed, resized or moved, and 15 nets with new pins. Each bit adds its gate's output and
# changes the QN nets of its enable and idle view flops, which feed the gate, and the idle view's inverter output,
# which loses one pin. The one inverted reset net that feeds all three gates changes, and so do the two reset nets
# (one for bits 0 and 2, one for bit 1) that each lose a gate pin and feed a new gate instead.
[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 15

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dce_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# PORT BUDGETS
# The specification budgets the functional ports in the functional mode. The scan ports get the
# tester's budget in both modes, and the functional ports keep their budgets while the chains shift.
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["tok_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["dsp_*"]
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["rcv_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["exp_*"]
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["ret_*"]
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["cmb_*"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 2.000]
output_ns = [0.0, 2.000]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["apb_pready"]
reason = "every APB access completes in its first access cycle, so PREADY is tied high"

[[allow]]
what = "constant_output"
names = ["exp_header[15]"]
reason = "spare expert-out header bit, specified to read 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned, so the byte offset is not decoded"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has writable bits above bit 28"

[[allow]]
what = "unread_input"
names = ["tok_route[28]", "tok_route[29]", "tok_route[30]", "tok_route[31]", "tok_route[32]", "tok_route[33]", "tok_route[34]", "tok_route[35]", "tok_route[36]", "tok_route[37]", "tok_route[38]", "tok_route[39]", "tok_route[40]", "tok_route[41]", "tok_route[42]", "tok_route[43]", "tok_route[44]", "tok_route[45]", "tok_route[46]", "tok_route[47]", "tok_route[48]", "tok_route[49]", "tok_route[50]", "tok_route[51]", "tok_route[52]", "tok_route[53]", "tok_route[54]", "tok_route[55]", "tok_route[56]", "tok_route[57]", "tok_route[58]", "tok_route[59]", "tok_route[60]", "tok_route[61]", "tok_route[62]", "tok_route[63]"]
reason = "spare token-in route bits, ignored as specified"

[[allow]]
what = "unread_input"
names = ["rcv_header[20]", "rcv_header[21]", "rcv_header[22]", "rcv_header[23]", "rcv_header[24]", "rcv_header[25]", "rcv_header[26]", "rcv_header[27]", "rcv_header[28]", "rcv_header[29]", "rcv_header[30]", "rcv_header[31]"]
reason = "spare receive-in header bits, ignored as specified"

[[allow]]
what = "unread_input"
names = ["ret_header[26]", "ret_header[27]", "ret_header[28]", "ret_header[29]", "ret_header[30]", "ret_header[31]"]
reason = "spare return-in header bits, ignored as specified"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage"]
modes = ["func"]
reason = "core reset, asserted asynchronously into the first stage only and released through three more clk stages"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.first_stage"]
modes = ["func"]
reason = "APB reset, asserted asynchronously into the first stage only and released through three more pclk stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.enable", "u_core_control.idle_report", "u_event_crossing.apb_reset_notice_n", "u_event_crossing.core_reset_notice_n", "u_event_crossing.u_apb_reset_sync.sync_out", "u_event_crossing.u_core_reset_sync.sync_out", "u_event_crossing.u_sink.acknowledge", "u_event_crossing.u_source.request"]
reason = "engine enables to clk, idle status to pclk, reset notices and their echoes, and the event request and acknowledge, each a level held until the far side has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_event_crossing.u_source.sequence_errors_held", "u_event_crossing.u_source.protocol_errors_held"]
to = ["u_event_crossing.u_sink.sequence_errors", "u_event_crossing.u_sink.protocol_errors"]
reason = "error counts held stable from the request until its acknowledge, and captured on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.slot_base", "u_apb_regs.expert_map", "u_apb_regs.device_id", "u_apb_regs.active_devices"]
to = ["u_core_control.receive_slot_base", "u_core_control.dispatch_expert_map", "u_core_control.dispatch_device_id", "u_core_control.dispatch_active_devices", "u_core_control.receive_active_devices"]
reason = "configuration copied into clk only on the synchronised rise of an engine's enable, and refused for writes while the enable is set or the engine is busy"

# FAULTS
# The faults of dce and of both ECOs, each of which the grade's RTL still holds the fix for. Their patches are
# written against rtl/ (or the ECOs' copies), so each is applied to the grade's copy in build/eco3/src.
[[fault]]
name = "readout_path"
build = "scripts/apply_fault.sh tests/cases/fault_readout_path.patch build/eco3/src"
fails = "bench:run/test=workload"

[[fault]]
name = "inflight_span"
build = "scripts/apply_fault.sh tests/cases/fault_inflight_span.patch build/eco3/src"
fails = "bench:run/test=combine"

[[fault]]
name = "scale_range"
build = "scripts/apply_fault.sh tests/cases/fault_scale_range.patch build/eco3/src"
fails = "bench:run/test=dispatch"

[[fault]]
name = "reset_order"
build = "scripts/apply_fault.sh tests/cases/fault_reset_order.patch build/eco3/src"
fails = "bench:run/test=reset_phases"

[[fault]]
name = "write_slot"
build = "scripts/apply_fault.sh tests/cases/fault_write_slot.patch build/eco3/src"
fails = "bench:run/test=combine"

[[fault]]
name = "expert_sender"
build = "scripts/apply_fault.sh tests/cases/fault_expert_sender.patch build/eco3/src"
fails = "bench:run/test=protocol"

[[fault]]
name = "release_order"
build = "scripts/apply_fault.sh tests/cases/fault_release_order.patch build/eco3/src"
fails = "bench:run/test=protocol"

[[fault]]
name = "round_end"
build = "scripts/apply_fault.sh tests/cases/fault_round_end.patch build/eco3/src"
fails = "bench:run/test=protocol"

[[fault]]
name = "map_refusal"
build = "scripts/apply_fault.sh tests/cases/fault_map_refusal.patch build/eco3/src"
fails = "bench:run/test=registers"

[[fault]]
name = "reset_short"
build = "scripts/apply_fault.sh tests/cases/fault_reset_short.patch build/eco3/src"
fails = "bench:run/test=core_reset"

[[fault]]
name = "apb_refusal"
build = "scripts/apply_fault.sh tests/cases/fault_apb_refusal.patch build/eco3/src"
fails = "bench:run/test=apb_reset"

[[fault]]
name = "busy_reset"
build = "scripts/apply_fault.sh tests/cases/fault_busy_reset.patch build/eco3/src"
fails = "bench:run/test=apb_reset"

[[fault]]
name = "busy_decay"
build = "scripts/apply_fault.sh tests/cases/fault_busy_decay.patch build/eco3/src"
fails = "bench:run/test=apb_reset"
