include = "signoff/maggiore_eco3.limits.toml"
design = "build/eco3/design.json"

# ECO 3 on release 1.3's routed database, built in the ECO's own root. The RTL, model and bench are ECO 1's
# patched copies with ECO 3's patches on top, and the cases are ECO 1's.
[vars]
database = "build/eco3/build/flow/final.odb"

[[macro]]
name = "fakeram_256x128"

[files]
synth = "build/eco3/build/flow/synth.v"
odb = "$database"
gds = "build/eco3/build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in and stitched after placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["job_sync.request", "job_sync.acknowledge", "spare_20_flop0", "coefficient_error"]
reason = "the four-phase job request and acknowledge, and the busy and coefficient-error levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["job_sync.job_word"]
reason = "the ring holds the job registers from the update until the handshake is idle, and the core captures them when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["job_sync.reject"]
reason = "the core holds reject with its acknowledge, and the ring samples it only while its synchronized acknowledge is high"

# STRUCTURE
[[allow]]
what = "constant_output"
names = [
  "out_data[96]", "out_data[97]", "out_data[98]", "out_data[99]", "out_data[100]", "out_data[101]",
  "out_data[102]", "out_data[103]", "out_data[104]", "out_data[105]", "out_data[106]", "out_data[107]", "out_data[108]", "out_data[109]",
  "out_data[110]", "out_data[111]", "out_data[112]", "out_data[113]", "out_data[114]", "out_data[115]", "out_data[116]", "out_data[117]",
  "out_data[118]", "out_data[119]", "out_data[120]", "out_data[121]", "out_data[122]", "out_data[123]", "out_data[124]", "out_data[125]",
  "out_data[126]", "out_data[127]", "out_data[128]", "out_data[129]", "out_data[130]", "out_data[131]", "out_data[132]", "out_data[133]",
  "out_data[134]", "out_data[135]", "out_data[136]", "out_data[137]", "out_data[138]", "out_data[139]", "out_data[140]", "out_data[141]",
  "out_data[142]", "out_data[143]", "out_data[144]", "out_data[145]", "out_data[146]", "out_data[147]", "out_data[148]", "out_data[149]",
  "out_data[150]", "out_data[151]", "out_data[152]", "out_data[153]", "out_data[154]", "out_data[155]", "out_data[156]", "out_data[157]",
  "out_data[158]", "out_data[159]", "out_data[160]", "out_data[161]", "out_data[162]", "out_data[163]", "out_data[164]", "out_data[165]",
  "out_data[166]", "out_data[167]", "out_data[168]", "out_data[169]", "out_data[170]", "out_data[171]", "out_data[172]", "out_data[173]",
  "out_data[174]", "out_data[175]", "out_data[176]", "out_data[177]", "out_data[178]", "out_data[179]", "out_data[180]", "out_data[181]",
  "out_data[182]", "out_data[183]", "out_data[184]", "out_data[185]", "out_data[186]", "out_data[187]", "out_data[188]", "out_data[189]",
  "out_data[190]", "out_data[191]",
]
reason = "slots 2 and 3 are never valid at LANES = 2 (Interface, Output beats)"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/eco3/maggiore.lef"
built = "build/eco3/views/maggiore.lef"

[[rebuilt]]
committed = "views/eco3/maggiore_ss.lib"
built = "build/eco3/views/maggiore_ss.lib"

[[rebuilt]]
committed = "views/eco3/maggiore_ss_early.lib"
built = "build/eco3/views/maggiore_ss_early.lib"

[[rebuilt]]
committed = "views/eco3/maggiore_ff.lib"
built = "build/eco3/views/maggiore_ff.lib"

[[rebuilt]]
committed = "views/eco3/maggiore_ff_early.lib"
built = "build/eco3/views/maggiore_ff_early.lib"

# POWER
# Release 1.1's goal: the block's own power on the workload at TT, 10% below release 1.0's 12.52 mW.
[[goal]]
figure = "block_power_mw"
value = "power_mw - macro_power_mw"
max = 11.25

# ECO
# The start is release 1.3's final database. The used spare flip-flop is the one new clock-tree sink.
[frozen]
start = "build/eco2/build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
except = ["spare_20_flop0"]
reason = "ECO 3 joins the clock pin of one spare flip-flop, which held it on its group's tie net, to a free-running core_clk leaf"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

# The clip run stands beside the twelve runs of the bench, which is as many as a bench may have.
[[extra_bench]]
top = "maggiore_tb"
files = ["build/eco3/tb/maggiore_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=clipping +seed=13"]
