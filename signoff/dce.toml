# Sign-off configuration of the 1.1 GHz part, release 1.6's layout (run 27). The limits come from the specification's
# locked file; everything below follows the implementation. The design is the copy of rtl/ and tb/ with every patch
# in eco/ that release16.mk builds in build/release16.
include = "signoff/dce.limits.toml"
design = "build/release16/design.json"

# The clocks check ran up to 6,402 s beside other sign-off runs. Patience multiplies every time-out.
patience = 4

[vars]
stage = "6_final"   # -D stage=3_place judges the placed layout
results = "build/flow-part/results/asap7/dce/base"
reference = "build/flow/results/asap7/dce/base"

[files]
synth = "$results/1_2_yosys.v"
def = "$results/$stage.def"
gds = "$results/6_final.gds"

# FROZEN
# Both parts are drop-in replacements for the released ones, so the outline, ports, pins, pin order and the supply
# straps on M9 stay those of run 15, which runs 16, 17 and 21 to 23 kept too. Placement, clock tree and routing are
# the new layout's own.
[frozen]
start = "$reference/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M9"]
reason = "the new layout takes the released part's place in the same quadrant, so its abstract must match"

# LATENCY
# The released part sends a dispatch-out beat 3 cycles after its token-in beat, and the new layout must do the same.
[[goal]]
figure = "bench_min_dispatch_latency_cycles"
min = 3

[[goal]]
figure = "bench_max_dispatch_latency_cycles"
max = 3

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
from = ["u_apb_regs.enable", "u_apb_regs.start_allowed", "u_core_control.idle_report", "u_event_crossing.apb_reset_notice_n", "u_event_crossing.core_reset_notice_n", "u_event_crossing.u_apb_reset_sync.sync_out", "u_event_crossing.u_core_reset_sync.sync_out", "u_event_crossing.u_sink.acknowledge", "u_event_crossing.u_source.request"]
reason = "engine enables and the APB reset's start hold to clk, idle status to pclk, reset notices and their echoes, and the event request and acknowledge, each a level held until the far side has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_event_crossing.u_source.sequence_errors_held", "u_event_crossing.u_source.protocol_errors_held"]
to = ["u_event_crossing.u_sink.sequence_errors", "u_event_crossing.u_sink.protocol_errors"]
reason = "error counts held stable from the request until its acknowledge, and captured on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.slot_base", "u_apb_regs.expert_map", "u_apb_regs.device_id", "u_apb_regs.active_devices"]
to = ["u_core_control.receive_slot_base", "u_core_control.dispatch_expert_map", "u_core_control.dispatch_device_id", "u_core_control.dispatch_active_devices", "u_core_control.receive_active_devices", "u_core_control.receive_device_id"]
reason = "configuration copied into clk only when an engine starts, with its synchronised enable set and the synchronised APB reset hold clear, and refused for writes while the enable is set or the engine is busy"

# FAULTS
# The faults are written against rtl/ or the ECOs' copies, so each is applied to the copy in build/release16/src.
[[fault]]
name = "readout_path"
build = "scripts/apply_fault.sh tests/cases/fault_readout_path.patch build/release16/src"
fails = "bench:run/test=workload"

[[fault]]
name = "inflight_span"
build = "scripts/apply_fault.sh tests/cases/fault_inflight_span.patch build/release16/src"
fails = "bench:run/test=combine"

[[fault]]
name = "scale_range"
build = "scripts/apply_fault.sh tests/cases/fault_scale_range.patch build/release16/src"
fails = "bench:run/test=dispatch"

[[fault]]
name = "reset_order"
build = "scripts/apply_fault.sh tests/cases/fault_reset_order.patch build/release16/src"
fails = "bench:run/test=reset_phases"

[[fault]]
name = "write_slot"
build = "scripts/apply_fault.sh tests/cases/fault_write_slot.patch build/release16/src"
fails = "bench:run/test=combine"

[[fault]]
name = "expert_sender"
build = "scripts/apply_fault.sh tests/cases/fault_expert_sender.patch build/release16/src"
fails = "bench:run/test=protocol"

[[fault]]
name = "release_order"
build = "scripts/apply_fault.sh tests/cases/fault_release_order.patch build/release16/src"
fails = "bench:run/test=protocol"

[[fault]]
name = "round_end"
build = "scripts/apply_fault.sh tests/cases/fault_round_end.patch build/release16/src"
fails = "bench:run/test=protocol"

[[fault]]
name = "map_refusal"
build = "scripts/apply_fault.sh tests/cases/fault_map_refusal.patch build/release16/src"
fails = "bench:run/test=registers"

[[fault]]
name = "reset_short"
build = "scripts/apply_fault.sh tests/cases/fault_reset_short_release16.patch build/release16/src"
fails = "bench:run/test=core_reset"

[[fault]]
name = "apb_refusal"
build = "scripts/apply_fault.sh tests/cases/fault_apb_refusal.patch build/release16/src"
fails = "bench:run/test=apb_reset"

[[fault]]
name = "busy_reset"
build = "scripts/apply_fault.sh tests/cases/fault_busy_reset.patch build/release16/src"
fails = "bench:run/test=apb_reset"

[[fault]]
name = "busy_decay"
build = "scripts/apply_fault.sh tests/cases/fault_busy_decay.patch build/release16/src"
fails = "bench:run/test=apb_reset"

# The faults of release 1.6's copies, one for each rule of DR-52 to DR-56.
[[fault]]
name = "copy_start"
build = "scripts/apply_fault.sh tests/cases/fault_copy_start.patch build/release16/src"
fails = "bench:run/test=receive"

[[fault]]
name = "release_sender"
build = "scripts/apply_fault.sh tests/cases/fault_release_sender.patch build/release16/src"
fails = "bench:run/test=protocol"

[[fault]]
name = "buffer_base"
build = "scripts/apply_fault.sh tests/cases/fault_buffer_base.patch build/release16/src"
fails = "bench:run/test=receive"

[[fault]]
name = "rejudge"
build = "scripts/apply_fault.sh tests/cases/fault_rejudge.patch build/release16/src"
fails = "bench:run/test=receive"

[[fault]]
name = "round_sender"
build = "scripts/apply_fault.sh tests/cases/fault_round_sender.patch build/release16/src"
fails = "bench:run/test=dispatch"

[[fault]]
name = "start_hold"
build = "scripts/apply_fault.sh tests/cases/fault_start_hold.patch build/release16/src"
fails = "bench:run/test=dispatch"

[[fault]]
name = "drain_order"
build = "scripts/apply_fault.sh tests/cases/fault_drain_order.patch build/release16/src"
fails = "bench:run/test=receive"
