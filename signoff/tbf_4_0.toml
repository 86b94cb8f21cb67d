include = "signoff/tbf.limits.toml"
name = "tbf_4_0"

# release 4.0, the 1.2 GHz part on the compact outline: release 3.1's block at 833 ps on release 3.0's outline
design = "eco/design_4_0.json"

# The frozen check also reads the first floorplan: make frozen-4.0 sets layout_def to it.
[vars]
layout_def = "build/tbf/release_4_0/final/tbf.def"

[files]
synth = "build/tbf/release_4_0/synth/tbf.v"
def = "$layout_def"
gds = "build/tbf/release_4_0/final/tbf.gds"

# One footprint on the chip takes either speed grade.
[frozen]
start = "build/tbf/release_3_0/final/tbf.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a drop-in for the compact footprint of releases 3.0 and 3.1, whose ports, pin shapes, pin order and outline the chip keeps"

# The limits bound the core period at 1.0 ns, so this goal keeps a layout timed at 1.0 ns from passing as 4.0.
[[goal]]
figure = "period_ns"
max = 0.8333

# the compact outline
[[goal]]
figure = "die_area_um2"
max = 17600

# 10% below release 2.0's 85.27 mW at the workload
[[goal]]
figure = "power_mw"
max = 76.7

[[mode]]
name = "func"
sdc = ["constraints/func_2_0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ports that the specification gives no budget, and every port in shift
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_mode"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.2]
load_ff = 4.0

[[timing.port]]
name = "carrier_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "elem_*"
modes = ["shift"]
output_ns = [0.0, 0.5]
load_ff = 4.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# the kit ships no model of fakeram7_64x256 and fakeregfile models with other ports
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n"]
reason = "asynchronous reset pins, each cleared into its own domain through two clearing stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.request", "u_slope_cdc.request", "u_status_cdc.request"]
reason = "handshake request level, held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.acknowledge", "u_slope_cdc.acknowledge", "u_status_cdc.acknowledge"]
reason = "handshake acknowledge level, held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_status.in_reset"]
reason = "core reset flag for the APB status register, a level that changes at most once per core reset"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.request_data", "u_slope_cdc.request_data", "u_status_cdc.request_data"]
reason = "request data held by the sender from before the request until after the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_slope_cdc.answer.answer_data"]
reason = "answer held by the receiver while the acknowledge is high"

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pprot", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the slave takes a transfer on psel alone, ignores the protection type, and reads word addresses only"

# branches that no input reaches
[[coverage.exclude]]
module = "tbf_fft_minus_j"
text = ["assign negated = (in_re == MOST_NEGATIVE) ? ~in_re : -in_re;"]
reason = "only the most negative value of a stream saturates on negation, and a 12-bit carrier reaches at most about 4,100, 11,600 and 46,300 in magnitude at the -j rotations before stages 2, 5 and 8, against 65,536, 32,768 and 65,536"

[[coverage.exclude]]
module = "tbf_fft_eighth_turn"
text = ["assign negated = (in_re == MOST_NEGATIVE) ? ~in_re : -in_re;"]
reason = "only the most negative value of a stream saturates on negation, and a 12-bit carrier reaches at most about 4,100 and 21,400 in magnitude at the eighth-turn rotations before stages 3 and 6, against 32,768 and 65,536"

[[coverage.exclude]]
module = "tbf_slope_table"
text = ["default: begin"]
reason = "the access state holds one of its six named codes from reset on, so the default item is reached by no input"

[[coverage.exclude]]
module = "tbf_cdc_handshake"
text = ["end else if (!request_sync) begin"]
reason = "a request that falls while its receiver is busy: only the slope receiver is busy for more than one cycle, seven core cycles at most from its capture, and since the APB slave starts no slope request in the cycle before its reset asserts, such a request falls at the earliest two clk_apb periods after it rose, which the receiver sees only after its reply at every core period from 0.8 to 1.0 ns; a core reset clears the receiver before the APB side aborts"

# faults for the project's own checks
# The project is over 3 GB, so the copies that a fault is planted in take the large built files only as needs lists.
# Each fault of release 3.1's configuration is planted in release 4.0's own placement, check netlist or database. The
# floorplan check reads the keep-out's size from the release's settings, so a layout whose keep-out is cut to the
# shares of the frozen outline leaves rows and open layers in the PLL's corner.
[[fault]]
name = "keepout_quarter"
patch = "tests/faults/keepout_quarter.patch"
build = "make -o build/tbf/release_4_0/synth/tbf.v -o build/tbf/release_3_0/layout/11_final.odb place-4.0"
command = "make -o build/tbf/release_4_0/synth/tbf.v -o build/tbf/release_3_0/layout/11_final.odb floorplan-check-4.0"
says = "no routing blockage over the keep-out on M1"
needs = ["build/tbf/release_4_0/synth/tbf.v", "build/tbf/release_4_0/layout/03_scan_insert.def", "build/tbf/release_4_0/layout/06_detail_place.def",
  "build/tbf/release_4_0/layout/06_detail_place.odb", "build/tbf/release_3_0/final/tbf.def"]

[[fault]]
name = "wide_outline_3_1"
patch = "tests/faults/wide_outline_3_0.patch"
build = "make -o build/tbf/release_4_0/synth/tbf.v -o build/tbf/release_3_0/layout/11_final.odb place-4.0"
command = "make -o build/tbf/release_4_0/synth/tbf.v -o build/tbf/release_3_0/layout/11_final.odb utilization-4.0"
says = "(target 71% within 1 point): miss"
needs = ["build/tbf/release_4_0/synth/tbf.v", "build/tbf/release_4_0/layout/03_scan_insert.def", "build/tbf/release_4_0/layout/06_detail_place.def",
  "build/tbf/release_4_0/layout/06_detail_place.odb", "build/tbf/release_3_0/final/tbf.def"]

[[fault]]
name = "slvt_swap"
build = "python3 tests/faults/slvt_swap.py build/tbf/release_4_0/layout/11_final.def"
command = "make CHECK_DB=build/tbf/release_4_0/layout/11_final.odb vt-mix"
says = "(at most 28%): miss"
release = true
needs = ["build/tbf/release_4_0/layout/11_final.odb", "build/tbf/release_4_0/layout/11_final.def"]

[[fault]]
name = "unscan_flop"
build = "make -o build/tbf/release_4_0/layout/11_final.odb CHECK_DB=build/tbf/release_4_0/layout/11_final.odb CHECK_DIR=build/checks_4_0 build/checks_4_0/11_final.v && python3 tests/faults/unscan_flop.py build/checks_4_0/11_final.v"
command = "make -o build/tbf/release_4_0/layout/11_final.odb CHECK_DB=build/tbf/release_4_0/layout/11_final.odb CHECK_DIR=build/checks_4_0 scan-shift"
says = "0 scan inputs after"
release = true
needs = ["build/tbf/release_4_0/layout/11_final.odb", "build/tbf/release_4_0/layout/11_final.def",
  "build/tbf/release_4_0/layout/scan_record.txt"]

[[fault]]
name = "tie_core_reset"
build = "make -o build/tbf/release_4_0/layout/11_final.odb CHECK_DB=build/tbf/release_4_0/layout/11_final.odb CHECK_DIR=build/checks_4_0 build/checks_4_0/11_final.v && python3 tests/faults/tie_core_reset.py build/checks_4_0/11_final.v"
command = "make -o build/tbf/release_4_0/layout/11_final.odb CHECK_DB=build/tbf/release_4_0/layout/11_final.odb CHECK_DIR=build/checks_4_0 reset-x"
says = "elem_valid running: unknown in 2164, wrong in 0 of 2164 cycles: miss"
release = true
needs = ["build/tbf/release_4_0/layout/11_final.odb", "build/tbf/release_4_0/layout/11_final.def"]

[[fault]]
name = "exchange_scan_flops"
build = "make -o build/tbf/release_4_0/layout/11_final.odb CHECK_DB=build/tbf/release_4_0/layout/11_final.odb CHECK_DIR=build/checks_4_0 build/checks_4_0/11_final.v && python3 tests/faults/exchange_scan_flops.py build/checks_4_0/11_final.v"
command = "make -o build/tbf/release_4_0/layout/11_final.odb CHECK_DB=build/tbf/release_4_0/layout/11_final.odb CHECK_DIR=build/checks_4_0 scan-shift"
says = "holds the bits of chain 9 position 100: miss"
release = true
needs = ["build/tbf/release_4_0/layout/11_final.odb", "build/tbf/release_4_0/layout/11_final.def",
  "build/tbf/release_4_0/layout/scan_record.txt"]

[[fault]]
name = "untie_port_reset"
build = "make -o build/tbf/release_4_0/layout/11_final.odb CHECK_DB=build/tbf/release_4_0/layout/11_final.odb CHECK_DIR=build/checks_4_0 build/checks_4_0/11_final.v && python3 tests/faults/untie_port_reset.py build/checks_4_0/11_final.v"
command = "make -o build/tbf/release_4_0/layout/11_final.odb CHECK_DB=build/tbf/release_4_0/layout/11_final.odb CHECK_DIR=build/checks_4_0 reset-x"
says = "elem_valid with the core reset alone from X: unknown in 1, wrong in 0 of 38 cycles: miss"
release = true
needs = ["build/tbf/release_4_0/layout/11_final.odb", "build/tbf/release_4_0/layout/11_final.def"]

# Only an enabled port shows a frame that outlives a core reset. In this netlist the flag's reset term comes
# through an AND gate that repair shares with other logic, so the fault ties a copy of that gate of the flag's own.
[[fault]]
name = "keep_reorder_wait"
build = "make -o build/tbf/release_4_0/layout/11_final.odb CHECK_DB=build/tbf/release_4_0/layout/11_final.odb CHECK_DIR=build/checks_4_0 build/checks_4_0/11_final.v && python3 tests/faults/keep_reorder_wait.py build/checks_4_0/11_final.v"
command = "make -o build/tbf/release_4_0/layout/11_final.odb CHECK_DB=build/tbf/release_4_0/layout/11_final.odb CHECK_DIR=build/checks_4_0 reset-x"
says = "frames read out after a core reset in mid-frame from strobes before it: 2: miss"
needs = ["build/tbf/release_4_0/layout/11_final.odb"]

# The netlist is drawn from the changed database, so only the chain record shows the exchange.
[[fault]]
name = "exchange_stitched_flops"
build = "make CHECK_DB=build/tbf/release_4_0/layout/11_final.odb CHECK_DIR=build/checks_4_0 FAULT_SCRIPT=tests/faults/exchange_stitched_flops.tcl plant-database-fault"
command = "make -o build/tbf/release_4_0/layout/11_final.odb CHECK_DB=build/tbf/release_4_0/layout/11_final.odb CHECK_DIR=build/checks_4_0 scan-shift"
says = "layout has 513 flops and leaves the record at position 100"
needs = ["build/tbf/release_4_0/layout/11_final.odb", "build/tbf/release_4_0/layout/scan_record.txt"]

# The fault writes the chain record anew from the changed database, so only the bound on the longest chain and the
# spread of a base layout catch it.
[[fault]]
name = "lengthen_scan_chain"
build = "make CHECK_DB=build/tbf/release_4_0/layout/11_final.odb CHECK_DIR=build/checks_4_0 FAULT_SCRIPT=tests/faults/lengthen_scan_chain.tcl plant-database-fault"
command = "make -o build/tbf/release_4_0/layout/11_final.odb CHECK_DB=build/tbf/release_4_0/layout/11_final.odb CHECK_DIR=build/checks_4_0 scan-shift"
says = "(longer than 513 flops): miss"
needs = ["build/tbf/release_4_0/layout/11_final.odb", "build/tbf/release_4_0/layout/scan_record.txt"]

# The reset term in front of a gate's enable register is tied off, so after a core reset from X that register is
# cleared a cycle late and the gated write clock of the first reorder macro is unknown for a cycle.
[[fault]]
name = "free_gate_enable"
build = "make -o build/tbf/release_4_0/layout/11_final.odb CHECK_DB=build/tbf/release_4_0/layout/11_final.odb CHECK_DIR=build/checks_4_0 build/checks_4_0/11_final.v && python3 tests/faults/free_gate_enable.py build/checks_4_0/11_final.v"
command = "make -o build/tbf/release_4_0/layout/11_final.odb CHECK_DB=build/tbf/release_4_0/layout/11_final.odb CHECK_DIR=build/checks_4_0 reset-x"
says = "u_reorder.u_ram0.u_macro/wclk in 1: miss"
needs = ["build/tbf/release_4_0/layout/11_final.odb", "build/tbf/release_4_0/layout/11_final.def"]

# A macro clock pin taken off its gate onto the gate's own clock works as release 3.0 did and is seen only by the
# count of the macro clock gates.
[[fault]]
name = "bypass_macro_gate"
build = "make -o build/tbf/release_4_0/layout/11_final.odb CHECK_DB=build/tbf/release_4_0/layout/11_final.odb CHECK_DIR=build/checks_4_0 build/checks_4_0/11_final.v && python3 tests/faults/bypass_macro_gate.py build/checks_4_0/11_final.v"
command = "make -o build/tbf/release_4_0/layout/11_final.odb CHECK_DB=build/tbf/release_4_0/layout/11_final.odb CHECK_DIR=build/checks_4_0 macro-clock-gates"
says = "5 of 6 gated as required"
needs = ["build/tbf/release_4_0/layout/11_final.odb", "build/tbf/release_4_0/layout/11_final.def"]
