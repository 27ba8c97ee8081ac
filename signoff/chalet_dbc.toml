include = "signoff/chalet_dbc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/chalet_dbc/synth.v"
odb = "build/chalet_dbc/final/chalet_dbc.odb"
gds = "build/chalet_dbc/final/chalet_dbc.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/chalet_dbc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chalet_dbc_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/chalet_dbc_capture.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL holds the scan ports with outputs tied low"

# PORTS NOT NAMED BY THE SPECIFICATION
# The specification budgets the functional ports in func and capture, APB in
# func and the scan ports in shift. Every other port still needs a driver,
# a load and a budget in each mode: functional ports in shift take the scan
# budget, 30% of the sclk period, and APB in capture keeps its func budget
# against sclk, which clocks the aclk tree there.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan_in drives no flop in func and capture, where scan_enable is low, and
# takes a zero budget there against the mean arrival of the clock of its
# chain's first flop, only to have a reference clock. The SDC spans 10 ps
# each side of it.
[[timing.port]]
name = "scan_in*"
modes = ["func", "capture"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["tclk_reset_n", "pclk_reset_n", "aclk_reset_n"]
reason = "Each reset pin clears the two flops of its domain's reset synchronizer asynchronously and is released through them."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_clock_reset.tclk_reset_sync.stage2_q", "u_clock_reset.pclk_reset_sync.stage2_q", "u_clock_reset.aclk_reset_sync.stage2_q"]
reason = "Each synchronized reset reaches the other domains only through their two-flop reset views."

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["tclk_reset_n", "pclk_reset_n", "aclk_reset_n"]
reason = "In test_mode each reset pin replaces its synchronizer output and resets its domain synchronously. The test protocol holds every reset pin steady through shift and capture."

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.apply_tclk_request_q", "u_config_cdc.apply_pclk_request_q", "u_config_cdc.apply_tclk_ack_q", "u_config_cdc.apply_pclk_ack_q"]
reason = "Each APPLY request level enters a two-flop synchronizer on its own domain's clock, tclk or pclk, and each acknowledge returns through one on aclk."

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.command_request_q", "u_config_cdc.command_ack_q"]
reason = "The COMMAND request level enters a two-flop synchronizer on tclk, and its acknowledge returns through one on aclk."

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.tclk_sample_request_q", "u_config_cdc.tclk_sample_ack_q", "u_config_cdc.pclk_sample_request_q", "u_config_cdc.pclk_sample_ack_q"]
reason = "The status sample requests enter two-flop synchronizers on tclk and pclk, and their acknowledges return through ones on aclk."

[[crossing]]
scheme = "synchroniser"
from = ["u_trace_path.u_packet_writer.full_q", "u_protocol.bulk_in.busy_q", "u_protocol.bulk_in.done_q"]
reason = "The slot full levels enter two-flop synchronizers on pclk, and the busy and done levels return through ones on tclk."

[[crossing]]
scheme = "synchroniser"
from = ["u_protocol.hot_reset_q"]
reason = "The Hot Reset hold level enters a two-flop synchronizer on tclk, where it empties the buffer and slots and restarts the lanes as the pclk reset view does. It stays high for eight pclk cycles, so tclk always sees it."

[[crossing]]
scheme = "synchroniser"
from = ["u_protocol.bulk_out.gray_q", "u_command_path.reader.gray_q", "u_command_path.reader.read_q[6]", "u_command_path.reader.ready_q"]
reason = "The Gray command buffer pointers and the reader's ready level enter two-flop synchronizers. The top read pointer bit leaves from read_q[6] because synthesis merged it with the equal Gray bit."

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.capture_enable", "u_apb_regs.trigger_enable", "u_apb_regs.watermark", "u_apb_regs.flush_interval", "u_apb_regs.restart_interval", "u_apb_regs.lane_id"]
reason = "Configuration writes stall while the tclk request or its acknowledge is high. aclk withdraws the request while it sees tclk in reset, where the shadows do not load, and raises it again after the reset. The tclk shadows load once when the synchronized request rises, and follow the aclk registers while tclk and aclk are both in reset."

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.link_enable", "u_apb_regs.usb_id", "u_apb_regs.link_tick"]
reason = "Configuration writes stall while the pclk request or its acknowledge is high. aclk withdraws the request while it sees pclk in reset, where the shadows do not load, and raises it again after the reset. The pclk shadows load once when the synchronized request rises, and follow the aclk registers while pclk and aclk are both in reset."

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.command_rearm_q", "u_config_cdc.command_flush_q", "u_config_cdc.command_restart_q"]
reason = "The COMMAND bits are held from the request until it falls, on the acknowledge or while aclk sees tclk in reset. tclk takes them only in the cycle after the synchronized request rises."

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.status_capturing", "u_config_cdc.status_triggered", "u_config_cdc.status_trigger_no_room", "u_config_cdc.status_dap_busy", "u_config_cdc.status_occupancy", "u_config_cdc.status_frames", "u_config_cdc.status_commands"]
reason = "tclk status is sampled when the synchronized request rises and held until the next request. aclk loads it while the synchronized acknowledge is high and the request still stands, and clears its own copy while it sees tclk in reset."

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.status_link_u0", "u_config_cdc.status_ltssm_state", "u_config_cdc.status_configured", "u_config_cdc.status_in_packets", "u_config_cdc.status_retries", "u_config_cdc.status_recoveries"]
reason = "pclk status is sampled when the synchronized request rises and held until the next request. aclk loads it while the synchronized acknowledge is high and the request still stands, and clears its own copy while it sees pclk in reset."

[[crossing]]
scheme = "qualified"
from = ["u_trace_path.u_packet_writer.slot_length"]
reason = "A slot length changes only at its handover, while full is low. pclk reads it only for a slot whose synchronized full is high."

[[crossing]]
scheme = "qualified"
from = ["u_protocol.bulk_out.cmd_end0", "u_protocol.bulk_out.cmd_end1"]
reason = "An end pointer is written at its packet's commit, before the Gray write pointer steps, and kept until tclk has read that packet. The reader loads it only when the synchronized write pointer shows the packet."

# FAULTS
# Each project check against a deliberate bug. Checks of a built database
# take their damage from a script that the patch adds, run as the build step.
[[fault]]
name = "controller_runt"
patch = "tests/faults/controller_runt.patch"
command = "make controller"
says = "runt"

[[fault]]
name = "scan_skip_flop"
patch = "tests/faults/scan_skip_flop.patch"
build = "python3 tests/faults/scan_skip_flop.py"
command = "BUILD_DIR=build/scan_fault bash tests/scan/run.sh"
needs = ["build/chalet_dbc/stitched.v"]
says = "SCAN SHIFT FAIL"

[[fault]]
name = "x_link_enable"
patch = "tests/faults/x_link_enable.patch"
command = "make xcheck"
says = "X CHECK FAIL"

[[fault]]
name = "vt_all_slvt"
patch = "tests/faults/vt_all_slvt.patch"
build = "openroad -no_init -no_splash -exit -threads 2 tests/faults/vt_all_slvt.tcl"
command = "CHECK_DB=build/chalet_dbc/final/chalet_dbc.odb openroad -no_init -no_splash -exit -threads 2 scripts/check_vt.tcl"
says = "FAIL SLVT share"

[[fault]]
name = "scan_cross_domain"
patch = "tests/faults/scan_cross_domain.patch"
build = "openroad -no_init -no_splash -exit -threads 2 tests/faults/scan_cross_domain.tcl"
command = "CHECK_DB=build/chalet_dbc/final/chalet_dbc.odb openroad -no_init -no_splash -exit -threads 2 scripts/check_scan_domains.tcl"
says = "CHECK_SCAN_DOMAINS FAIL"

[[fault]]
name = "bank_orientation"
patch = "tests/faults/bank_orientation.patch"
build = "openroad -no_init -no_splash -exit -threads 2 tests/faults/bank_orientation.tcl"
command = "CHECK_DB=build/chalet_dbc/placed.odb openroad -no_init -no_splash -exit -threads 2 scripts/check_floorplan.tcl"
needs = ["build/chalet_dbc/placed.odb"]
says = "expected R0"

[[fault]]
name = "ltssm_state_reset"
patch = "tests/faults/ltssm_state_reset.patch"
command = "make mutant-proof"
says = "FAIL reset mutant"

# HAND-OFF VIEWS
# The small text views of the hand-off, committed in views/.
[[rebuilt]]
committed = "views/chalet_dbc.lef"
built = "build/chalet_dbc/handoff/chalet_dbc.lef"

# Only the func models are committed. The shift and capture models stay in
# the hand-off folder, so each func model is named on its own.
[[rebuilt]]
committed = "views/chalet_dbc_slow.lib"
built = "build/chalet_dbc/handoff/chalet_dbc_slow.lib"

[[rebuilt]]
committed = "views/chalet_dbc_typical.lib"
built = "build/chalet_dbc/handoff/chalet_dbc_typical.lib"

[[rebuilt]]
committed = "views/chalet_dbc_fast.lib"
built = "build/chalet_dbc/handoff/chalet_dbc_fast.lib"

[[rebuilt]]
committed = "views/chalet_dbc_*.sdc"
built = "build/chalet_dbc/handoff/chalet_dbc_*.sdc"

[[rebuilt]]
committed = "views/chalet_dbc_pins.*"
built = "build/chalet_dbc/handoff/chalet_dbc_pins.*"

[[rebuilt]]
committed = "views/chalet_dbc_scan.txt"
built = "build/chalet_dbc/handoff/chalet_dbc_scan.txt"
