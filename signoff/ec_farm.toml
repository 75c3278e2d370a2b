# ============================================================================
# ec_farm.toml  Sign-off configuration of the top
# ============================================================================

include = ["signoff/ec_farm.limits.toml", "signoff/ec_farm_power.toml"]
design  = "designs/ec_farm.json"

# The partition's views: its final views beside its final database. An early
# run before the partition is routed passes -D views=build/ec_cluster/place_views.
[vars]
views = "build/ec_cluster"

[files]
synth = "build/ec_farm/1_2_yosys.v"
odb   = "build/ec_farm/6_final.odb"
gds   = "build/ec_farm/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/sdc/ec_farm.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/ec_farm.sdc"]

# Macros
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "ec_cluster"
lef  = "$views/ec_cluster.lef"
gds  = "build/ec_cluster/6_final.gds"
lib  = { slow = "$views/ec_cluster_slow.lib", typical = "$views/ec_cluster_typical.lib", fast = "$views/ec_cluster_fast.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched into chains after synthesis"
