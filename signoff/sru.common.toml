[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

# scan flops and chains are added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# reset, from the SoC's reset controller beside the macro
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

# scan chain ends and enable, driven by the tester at 100 MHz
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

# links during slow capture keep their functional budgets
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
