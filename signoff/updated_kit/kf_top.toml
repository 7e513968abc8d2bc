# Top on the updated kit

# Corners of the updated kit, which every build is laid out on: Liberty with the banned cells marked
# dont_use, and rules with the capacitance of M1 to M7 raised 10%
[[corner]]
name = "SS"
role = "slow"
lib = ["build/kit/lib/asap7sc7p5t_AO_*VT_SS_nldm_211120.lib.gz", "build/kit/lib/asap7sc7p5t_INVBUF_*VT_SS_nldm_220122.lib.gz",
       "build/kit/lib/asap7sc7p5t_OA_*VT_SS_nldm_211120.lib.gz", "build/kit/lib/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib",
       "build/kit/lib/asap7sc7p5t_SIMPLE_*VT_SS_nldm_211120.lib.gz"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["build/kit/lib/asap7sc7p5t_AO_*VT_TT_nldm_211120.lib.gz", "build/kit/lib/asap7sc7p5t_INVBUF_*VT_TT_nldm_220122.lib.gz",
       "build/kit/lib/asap7sc7p5t_OA_*VT_TT_nldm_211120.lib.gz", "build/kit/lib/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib",
       "build/kit/lib/asap7sc7p5t_SIMPLE_*VT_TT_nldm_211120.lib.gz"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["build/kit/lib/asap7sc7p5t_AO_*VT_FF_nldm_211120.lib.gz", "build/kit/lib/asap7sc7p5t_INVBUF_*VT_FF_nldm_220122.lib.gz",
       "build/kit/lib/asap7sc7p5t_OA_*VT_FF_nldm_211120.lib.gz", "build/kit/lib/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib",
       "build/kit/lib/asap7sc7p5t_SIMPLE_*VT_FF_nldm_211120.lib.gz"]
rcx = "build/kit/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/kf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kf_top.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Drivers and loads of every port, and the budgets of the scan ports in capture mode and of every port in shift
# mode, which the specification leaves to the design
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

# Outputs that the function holds constant
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers OKAY or SLVERR only, so bit 0 of each response is always 0"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_axi_cdc.acknowledge_toggle", "u_axi_cdc.request_toggle"]
reason = "request and acknowledge toggles of the AXI crossing, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_axi_cdc.core_write", "u_axi_cdc.core_strobe", "u_axi_cdc.core_data", "u_axi_cdc.core_address"]
reason = "access held in the AXI domain until the synchronized request toggle lets the core take it"

[[crossing]]
scheme = "qualified"
from = ["u_axi_cdc.axi_error", "u_axi_cdc.axi_read_data"]
reason = "response held in the core domain until the synchronized acknowledge toggle lets the AXI side take it"

[[crossing]]
scheme = "static"
from = ["u_engine0.error[3]", "u_engine1.error[3]", "u_engine2.error[3]", "u_engine3.error[3]"]
to = ["u_regs.engine_error_sample"]
reason = "each engine ties its result-overflow bit to 0, since a layer 35 word issues only while its result has a free buffer entry, so the engine's view gives the pin no timing arc and the bit never changes"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage", "u_result_reset_sync.first_stage", "u_result_reset_sync.second_stage"]
reason = "core reset, asserted asynchronously and released through two-stage synchronizers"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["axi_rst_n"]
to = ["u_axi_reset_sync.first_stage", "u_axi_reset_sync.second_stage"]
reason = "AXI reset, asserted asynchronously and released through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_axi_reset_sync.second_stage", "u_core_reset_sync.second_stage"]
reason = "each synchronized reset is synchronized again into the other domain to clear its half of the crossing"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["axi_rst_n"]
to = ["axi_reset", "u_axi_reset_to_core.first_stage"]
reason = "the raw reset reaches these registers only through the test-mode bypass of the reset synchronizer, and test_mode is 0 in functional mode"
