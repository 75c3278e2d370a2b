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
hold   = { scan_en = 0, "ec_cluster/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched into chains after synthesis; the stitch also rewires each partition's scan inputs to the last flop of the top's own segment of that chain (ec_farm specification, section 10.2), and with scan_en held at 0 every partition's scan enable is 0, so its scan inputs select nothing and are held at 0 in both netlists"

# Registers that synthesis renames
[[retimed]]
registers = ["u_merge.stream_q*", "u_merge.timer*", "u_queue.list_head*", "u_queue.head_lane_q*",
             "merge_drain_request*", "pop_stream*", "reject_slot*", "steer_word*"]
reason    = "synthesis stores these unpacked arrays with their two indices swapped (the RTL's u_merge.timer[11][2] is u_merge.timer[2][11] in the netlist, u_merge.stream_q[lane][bit] becomes rows of 16 bits), and names the output registers of u_merge and u_queue after their own ports where the RTL names them after the top's nets (merge_drain_request is u_merge.drain_request); no register of these keeps a name that the comparison can pair, and pairing u_queue.head_lane_q[1][0] by name compared two different bits"

# Constant outputs
[[allow]]
what   = "constant_output"
names  = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the AXI4-Lite slave answers only OKAY (0) or SLVERR (2) (ec_farm interface, section 6.1), so bit 0 of each response is always 0"

# Unread inputs
[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]",
          "cfg_wdata[30]", "cfg_wdata[31]", "cfg_wstrb[3]"]
reason = "at LANES = 3 no writable register has a bit above 23: LANE_MAP ignores the bits of lanes 12 to 15 on write (ec_farm interface, section 6.2), ERROR ends at bit 11 and SNAPSHOT uses bit 0, so the top byte of write data and its strobe have no load"
