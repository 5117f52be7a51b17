include = "signoff/vqc_top.limits.toml"
design = "design.json"

[files]
synth = "build/synth/vqc_top/vqc_top.v"
def = "build/flow/vqc_top/final/vqc_top.def"
gds = "build/flow/vqc_top/results/asap7/vqc_top/base/6_final.gds"

# POWER
# Bumps at 50 um over the whole top, VSS's 25 um off VDD's both ways. Each feeds its rail at
# points 2 um apart along the M9 strap of its rail under the 16 um pad, as flow/vqc_top/bumps.tcl
# writes them from the grid (make power-top compares them).
[power]
sources.VDD = [["M9", 16.600, 2.000], ["M9", 16.600, 4.000], ["M9", 16.600, 6.000], ["M9", 16.600, 8.000], ["M9", 16.600, 10.000], ["M9", 16.600, 12.000], ["M9", 16.600, 14.000], ["M9", 16.600, 16.000], ["M9", 16.600, 18.000], ["M9", 16.600, 52.000], ["M9", 16.600, 54.000], ["M9", 16.600, 56.000], ["M9", 16.600, 58.000], ["M9", 16.600, 60.000], ["M9", 16.600, 62.000], ["M9", 16.600, 64.000], ["M9", 16.600, 66.000], ["M9", 16.600, 68.000], ["M9", 16.600, 102.000], ["M9", 16.600, 104.000], ["M9", 16.600, 106.000], ["M9", 16.600, 108.000], ["M9", 16.600, 110.000], ["M9", 16.600, 112.000], ["M9", 16.600, 114.000], ["M9", 16.600, 116.000], ["M9", 16.600, 118.000], ["M9", 16.600, 152.000], ["M9", 16.600, 154.000], ["M9", 16.600, 156.000], ["M9", 16.600, 158.000], ["M9", 16.600, 160.000], ["M9", 16.600, 162.000], ["M9", 16.600, 164.000], ["M9", 16.600, 166.000], ["M9", 16.600, 168.000], ["M9", 16.600, 202.000], ["M9", 16.600, 204.000], ["M9", 16.600, 206.000], ["M9", 16.600, 208.000], ["M9", 16.600, 210.000], ["M9", 16.600, 212.000], ["M9", 16.600, 214.000], ["M9", 16.600, 216.000], ["M9", 16.600, 218.000], ["M9", 66.600, 2.000], ["M9", 66.600, 4.000], ["M9", 66.600, 6.000], ["M9", 66.600, 8.000], ["M9", 66.600, 10.000], ["M9", 66.600, 12.000], ["M9", 66.600, 14.000], ["M9", 66.600, 16.000], ["M9", 66.600, 18.000], ["M9", 66.600, 52.000], ["M9", 66.600, 54.000], ["M9", 66.600, 56.000], ["M9", 66.600, 58.000], ["M9", 66.600, 60.000], ["M9", 66.600, 62.000], ["M9", 66.600, 64.000], ["M9", 66.600, 66.000], ["M9", 66.600, 68.000], ["M9", 66.600, 102.000], ["M9", 66.600, 104.000], ["M9", 66.600, 106.000], ["M9", 66.600, 108.000], ["M9", 66.600, 110.000], ["M9", 66.600, 112.000], ["M9", 66.600, 114.000], ["M9", 66.600, 116.000], ["M9", 66.600, 118.000], ["M9", 66.600, 152.000], ["M9", 66.600, 154.000], ["M9", 66.600, 156.000], ["M9", 66.600, 158.000], ["M9", 66.600, 160.000], ["M9", 66.600, 162.000], ["M9", 66.600, 164.000], ["M9", 66.600, 166.000], ["M9", 66.600, 168.000], ["M9", 66.600, 202.000], ["M9", 66.600, 204.000], ["M9", 66.600, 206.000], ["M9", 66.600, 208.000], ["M9", 66.600, 210.000], ["M9", 66.600, 212.000], ["M9", 66.600, 214.000], ["M9", 66.600, 216.000], ["M9", 66.600, 218.000], ["M9", 116.600, 2.000], ["M9", 116.600, 4.000], ["M9", 116.600, 6.000], ["M9", 116.600, 8.000], ["M9", 116.600, 10.000], ["M9", 116.600, 12.000], ["M9", 116.600, 14.000], ["M9", 116.600, 16.000], ["M9", 116.600, 18.000], ["M9", 116.600, 52.000], ["M9", 116.600, 54.000], ["M9", 116.600, 56.000], ["M9", 116.600, 58.000], ["M9", 116.600, 60.000], ["M9", 116.600, 62.000], ["M9", 116.600, 64.000], ["M9", 116.600, 66.000], ["M9", 116.600, 68.000], ["M9", 116.600, 102.000], ["M9", 116.600, 104.000], ["M9", 116.600, 106.000], ["M9", 116.600, 108.000], ["M9", 116.600, 110.000], ["M9", 116.600, 112.000], ["M9", 116.600, 114.000], ["M9", 116.600, 116.000], ["M9", 116.600, 118.000], ["M9", 116.600, 152.000], ["M9", 116.600, 154.000], ["M9", 116.600, 156.000], ["M9", 116.600, 158.000], ["M9", 116.600, 160.000], ["M9", 116.600, 162.000], ["M9", 116.600, 164.000], ["M9", 116.600, 166.000], ["M9", 116.600, 168.000], ["M9", 116.600, 202.000], ["M9", 116.600, 204.000], ["M9", 116.600, 206.000], ["M9", 116.600, 208.000], ["M9", 116.600, 210.000], ["M9", 116.600, 212.000], ["M9", 116.600, 214.000], ["M9", 116.600, 216.000], ["M9", 116.600, 218.000], ["M9", 166.600, 2.000], ["M9", 166.600, 4.000], ["M9", 166.600, 6.000], ["M9", 166.600, 8.000], ["M9", 166.600, 10.000], ["M9", 166.600, 12.000], ["M9", 166.600, 14.000], ["M9", 166.600, 16.000], ["M9", 166.600, 18.000], ["M9", 166.600, 52.000], ["M9", 166.600, 54.000], ["M9", 166.600, 56.000], ["M9", 166.600, 58.000], ["M9", 166.600, 60.000], ["M9", 166.600, 62.000], ["M9", 166.600, 64.000], ["M9", 166.600, 66.000], ["M9", 166.600, 68.000], ["M9", 166.600, 102.000], ["M9", 166.600, 104.000], ["M9", 166.600, 106.000], ["M9", 166.600, 108.000], ["M9", 166.600, 110.000], ["M9", 166.600, 112.000], ["M9", 166.600, 114.000], ["M9", 166.600, 116.000], ["M9", 166.600, 118.000], ["M9", 166.600, 152.000], ["M9", 166.600, 154.000], ["M9", 166.600, 156.000], ["M9", 166.600, 158.000], ["M9", 166.600, 160.000], ["M9", 166.600, 162.000], ["M9", 166.600, 164.000], ["M9", 166.600, 166.000], ["M9", 166.600, 168.000], ["M9", 166.600, 202.000], ["M9", 166.600, 204.000], ["M9", 166.600, 206.000], ["M9", 166.600, 208.000], ["M9", 166.600, 210.000], ["M9", 166.600, 212.000], ["M9", 166.600, 214.000], ["M9", 166.600, 216.000], ["M9", 166.600, 218.000], ["M9", 216.600, 2.000], ["M9", 216.600, 4.000], ["M9", 216.600, 6.000], ["M9", 216.600, 8.000], ["M9", 216.600, 10.000], ["M9", 216.600, 12.000], ["M9", 216.600, 14.000], ["M9", 216.600, 16.000], ["M9", 216.600, 18.000], ["M9", 216.600, 52.000], ["M9", 216.600, 54.000], ["M9", 216.600, 56.000], ["M9", 216.600, 58.000], ["M9", 216.600, 60.000], ["M9", 216.600, 62.000], ["M9", 216.600, 64.000], ["M9", 216.600, 66.000], ["M9", 216.600, 68.000], ["M9", 216.600, 102.000], ["M9", 216.600, 104.000], ["M9", 216.600, 106.000], ["M9", 216.600, 108.000], ["M9", 216.600, 110.000], ["M9", 216.600, 112.000], ["M9", 216.600, 114.000], ["M9", 216.600, 116.000], ["M9", 216.600, 118.000], ["M9", 216.600, 152.000], ["M9", 216.600, 154.000], ["M9", 216.600, 156.000], ["M9", 216.600, 158.000], ["M9", 216.600, 160.000], ["M9", 216.600, 162.000], ["M9", 216.600, 164.000], ["M9", 216.600, 166.000], ["M9", 216.600, 168.000], ["M9", 216.600, 202.000], ["M9", 216.600, 204.000], ["M9", 216.600, 206.000], ["M9", 216.600, 208.000], ["M9", 216.600, 210.000], ["M9", 216.600, 212.000], ["M9", 216.600, 214.000], ["M9", 216.600, 216.000], ["M9", 216.600, 218.000], ["M9", 266.600, 2.000], ["M9", 266.600, 4.000], ["M9", 266.600, 6.000], ["M9", 266.600, 8.000], ["M9", 266.600, 10.000], ["M9", 266.600, 12.000], ["M9", 266.600, 14.000], ["M9", 266.600, 16.000], ["M9", 266.600, 18.000], ["M9", 266.600, 52.000], ["M9", 266.600, 54.000], ["M9", 266.600, 56.000], ["M9", 266.600, 58.000], ["M9", 266.600, 60.000], ["M9", 266.600, 62.000], ["M9", 266.600, 64.000], ["M9", 266.600, 66.000], ["M9", 266.600, 68.000], ["M9", 266.600, 102.000], ["M9", 266.600, 104.000], ["M9", 266.600, 106.000], ["M9", 266.600, 108.000], ["M9", 266.600, 110.000], ["M9", 266.600, 112.000], ["M9", 266.600, 114.000], ["M9", 266.600, 116.000], ["M9", 266.600, 118.000], ["M9", 266.600, 152.000], ["M9", 266.600, 154.000], ["M9", 266.600, 156.000], ["M9", 266.600, 158.000], ["M9", 266.600, 160.000], ["M9", 266.600, 162.000], ["M9", 266.600, 164.000], ["M9", 266.600, 166.000], ["M9", 266.600, 168.000], ["M9", 266.600, 202.000], ["M9", 266.600, 204.000], ["M9", 266.600, 206.000], ["M9", 266.600, 208.000], ["M9", 266.600, 210.000], ["M9", 266.600, 212.000], ["M9", 266.600, 214.000], ["M9", 266.600, 216.000], ["M9", 266.600, 218.000], ["M9", 316.600, 2.000], ["M9", 316.600, 4.000], ["M9", 316.600, 6.000], ["M9", 316.600, 8.000], ["M9", 316.600, 10.000], ["M9", 316.600, 12.000], ["M9", 316.600, 14.000], ["M9", 316.600, 16.000], ["M9", 316.600, 18.000], ["M9", 316.600, 52.000], ["M9", 316.600, 54.000], ["M9", 316.600, 56.000], ["M9", 316.600, 58.000], ["M9", 316.600, 60.000], ["M9", 316.600, 62.000], ["M9", 316.600, 64.000], ["M9", 316.600, 66.000], ["M9", 316.600, 68.000], ["M9", 316.600, 102.000], ["M9", 316.600, 104.000], ["M9", 316.600, 106.000], ["M9", 316.600, 108.000], ["M9", 316.600, 110.000], ["M9", 316.600, 112.000], ["M9", 316.600, 114.000], ["M9", 316.600, 116.000], ["M9", 316.600, 118.000], ["M9", 316.600, 152.000], ["M9", 316.600, 154.000], ["M9", 316.600, 156.000], ["M9", 316.600, 158.000], ["M9", 316.600, 160.000], ["M9", 316.600, 162.000], ["M9", 316.600, 164.000], ["M9", 316.600, 166.000], ["M9", 316.600, 168.000], ["M9", 316.600, 202.000], ["M9", 316.600, 204.000], ["M9", 316.600, 206.000], ["M9", 316.600, 208.000], ["M9", 316.600, 210.000], ["M9", 316.600, 212.000], ["M9", 316.600, 214.000], ["M9", 316.600, 216.000], ["M9", 316.600, 218.000]]
sources.VSS = [["M9", 38.400, 27.000], ["M9", 38.400, 29.000], ["M9", 38.400, 31.000], ["M9", 38.400, 33.000], ["M9", 38.400, 35.000], ["M9", 38.400, 37.000], ["M9", 38.400, 39.000], ["M9", 38.400, 41.000], ["M9", 38.400, 43.000], ["M9", 38.400, 77.000], ["M9", 38.400, 79.000], ["M9", 38.400, 81.000], ["M9", 38.400, 83.000], ["M9", 38.400, 85.000], ["M9", 38.400, 87.000], ["M9", 38.400, 89.000], ["M9", 38.400, 91.000], ["M9", 38.400, 93.000], ["M9", 38.400, 127.000], ["M9", 38.400, 129.000], ["M9", 38.400, 131.000], ["M9", 38.400, 133.000], ["M9", 38.400, 135.000], ["M9", 38.400, 137.000], ["M9", 38.400, 139.000], ["M9", 38.400, 141.000], ["M9", 38.400, 143.000], ["M9", 38.400, 177.000], ["M9", 38.400, 179.000], ["M9", 38.400, 181.000], ["M9", 38.400, 183.000], ["M9", 38.400, 185.000], ["M9", 38.400, 187.000], ["M9", 38.400, 189.000], ["M9", 38.400, 191.000], ["M9", 38.400, 193.000], ["M9", 88.400, 27.000], ["M9", 88.400, 29.000], ["M9", 88.400, 31.000], ["M9", 88.400, 33.000], ["M9", 88.400, 35.000], ["M9", 88.400, 37.000], ["M9", 88.400, 39.000], ["M9", 88.400, 41.000], ["M9", 88.400, 43.000], ["M9", 88.400, 77.000], ["M9", 88.400, 79.000], ["M9", 88.400, 81.000], ["M9", 88.400, 83.000], ["M9", 88.400, 85.000], ["M9", 88.400, 87.000], ["M9", 88.400, 89.000], ["M9", 88.400, 91.000], ["M9", 88.400, 93.000], ["M9", 88.400, 127.000], ["M9", 88.400, 129.000], ["M9", 88.400, 131.000], ["M9", 88.400, 133.000], ["M9", 88.400, 135.000], ["M9", 88.400, 137.000], ["M9", 88.400, 139.000], ["M9", 88.400, 141.000], ["M9", 88.400, 143.000], ["M9", 88.400, 177.000], ["M9", 88.400, 179.000], ["M9", 88.400, 181.000], ["M9", 88.400, 183.000], ["M9", 88.400, 185.000], ["M9", 88.400, 187.000], ["M9", 88.400, 189.000], ["M9", 88.400, 191.000], ["M9", 88.400, 193.000], ["M9", 138.400, 27.000], ["M9", 138.400, 29.000], ["M9", 138.400, 31.000], ["M9", 138.400, 33.000], ["M9", 138.400, 35.000], ["M9", 138.400, 37.000], ["M9", 138.400, 39.000], ["M9", 138.400, 41.000], ["M9", 138.400, 43.000], ["M9", 138.400, 77.000], ["M9", 138.400, 79.000], ["M9", 138.400, 81.000], ["M9", 138.400, 83.000], ["M9", 138.400, 85.000], ["M9", 138.400, 87.000], ["M9", 138.400, 89.000], ["M9", 138.400, 91.000], ["M9", 138.400, 93.000], ["M9", 138.400, 127.000], ["M9", 138.400, 129.000], ["M9", 138.400, 131.000], ["M9", 138.400, 133.000], ["M9", 138.400, 135.000], ["M9", 138.400, 137.000], ["M9", 138.400, 139.000], ["M9", 138.400, 141.000], ["M9", 138.400, 143.000], ["M9", 138.400, 177.000], ["M9", 138.400, 179.000], ["M9", 138.400, 181.000], ["M9", 138.400, 183.000], ["M9", 138.400, 185.000], ["M9", 138.400, 187.000], ["M9", 138.400, 189.000], ["M9", 138.400, 191.000], ["M9", 138.400, 193.000], ["M9", 188.400, 27.000], ["M9", 188.400, 29.000], ["M9", 188.400, 31.000], ["M9", 188.400, 33.000], ["M9", 188.400, 35.000], ["M9", 188.400, 37.000], ["M9", 188.400, 39.000], ["M9", 188.400, 41.000], ["M9", 188.400, 43.000], ["M9", 188.400, 77.000], ["M9", 188.400, 79.000], ["M9", 188.400, 81.000], ["M9", 188.400, 83.000], ["M9", 188.400, 85.000], ["M9", 188.400, 87.000], ["M9", 188.400, 89.000], ["M9", 188.400, 91.000], ["M9", 188.400, 93.000], ["M9", 188.400, 127.000], ["M9", 188.400, 129.000], ["M9", 188.400, 131.000], ["M9", 188.400, 133.000], ["M9", 188.400, 135.000], ["M9", 188.400, 137.000], ["M9", 188.400, 139.000], ["M9", 188.400, 141.000], ["M9", 188.400, 143.000], ["M9", 188.400, 177.000], ["M9", 188.400, 179.000], ["M9", 188.400, 181.000], ["M9", 188.400, 183.000], ["M9", 188.400, 185.000], ["M9", 188.400, 187.000], ["M9", 188.400, 189.000], ["M9", 188.400, 191.000], ["M9", 188.400, 193.000], ["M9", 238.400, 27.000], ["M9", 238.400, 29.000], ["M9", 238.400, 31.000], ["M9", 238.400, 33.000], ["M9", 238.400, 35.000], ["M9", 238.400, 37.000], ["M9", 238.400, 39.000], ["M9", 238.400, 41.000], ["M9", 238.400, 43.000], ["M9", 238.400, 77.000], ["M9", 238.400, 79.000], ["M9", 238.400, 81.000], ["M9", 238.400, 83.000], ["M9", 238.400, 85.000], ["M9", 238.400, 87.000], ["M9", 238.400, 89.000], ["M9", 238.400, 91.000], ["M9", 238.400, 93.000], ["M9", 238.400, 127.000], ["M9", 238.400, 129.000], ["M9", 238.400, 131.000], ["M9", 238.400, 133.000], ["M9", 238.400, 135.000], ["M9", 238.400, 137.000], ["M9", 238.400, 139.000], ["M9", 238.400, 141.000], ["M9", 238.400, 143.000], ["M9", 238.400, 177.000], ["M9", 238.400, 179.000], ["M9", 238.400, 181.000], ["M9", 238.400, 183.000], ["M9", 238.400, 185.000], ["M9", 238.400, 187.000], ["M9", 238.400, 189.000], ["M9", 238.400, 191.000], ["M9", 238.400, 193.000], ["M9", 288.400, 27.000], ["M9", 288.400, 29.000], ["M9", 288.400, 31.000], ["M9", 288.400, 33.000], ["M9", 288.400, 35.000], ["M9", 288.400, 37.000], ["M9", 288.400, 39.000], ["M9", 288.400, 41.000], ["M9", 288.400, 43.000], ["M9", 288.400, 77.000], ["M9", 288.400, 79.000], ["M9", 288.400, 81.000], ["M9", 288.400, 83.000], ["M9", 288.400, 85.000], ["M9", 288.400, 87.000], ["M9", 288.400, 89.000], ["M9", 288.400, 91.000], ["M9", 288.400, 93.000], ["M9", 288.400, 127.000], ["M9", 288.400, 129.000], ["M9", 288.400, 131.000], ["M9", 288.400, 133.000], ["M9", 288.400, 135.000], ["M9", 288.400, 137.000], ["M9", 288.400, 139.000], ["M9", 288.400, 141.000], ["M9", 288.400, 143.000], ["M9", 288.400, 177.000], ["M9", 288.400, 179.000], ["M9", 288.400, 181.000], ["M9", 288.400, 183.000], ["M9", 288.400, 185.000], ["M9", 288.400, 187.000], ["M9", 288.400, 189.000], ["M9", 288.400, 191.000], ["M9", 288.400, 193.000]]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vqc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vqc_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vqc_top_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/vqc_top_mbist.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "vqc_slice"
lef = "build/flow/vqc_slice/views/vqc_slice.lef"
gds = "build/flow/vqc_slice/results/asap7/vqc_slice/eco/6_final.gds"
lib = { slow = "build/flow/vqc_slice/views/vqc_slice_slow.lib", fast = "build/flow/vqc_slice/views/vqc_slice_fast.lib", typical = "build/flow/vqc_slice/views/vqc_slice_typical.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"

[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "the configuration registers are 32-bit words, so the byte offset within a word is not decoded"

[[allow]]
what = "unread_input"
names = ["enq_data[54]", "enq_data[55]", "enq_data[56]", "enq_data[57]", "enq_data[58]", "enq_data[59]",
         "enq_data[60]", "enq_data[61]", "enq_data[62]", "enq_data[63]", "crd_data[17]", "crd_data[18]",
         "crd_data[19]", "crd_data[4*]", "crd_data[5*]", "crd_data[6*]"]
reason = "the update formats leave these bits unused, and the interface note says they are ignored"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches end the top's chains and separate the core and AXI clock branches"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "cfg_rst_n"]
modes = ["func", "mbist"]
reason = "outside reset pins, taken through two-flop synchronizers on core_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers and the tester drives the resets on core_clk"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "asynchronous clear of the TAP's own flops, which are outside scan; the tester releases it with tms high, so the controller stays in Test-Logic-Reset whichever tck edge sees the release first"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_toggle_q", "u_tap.abort_toggle_q", "u_tap.reset_q"]
reason = "TAP start and abort toggles and the TAP reset, taken to core_clk through the two-flop synchronizer u_mbist_ctrl.u_tap_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.done_q", "u_mbist_ctrl.refused_q", "u_mbist_ctrl.bist_sel_q", "u_mbist_ctrl.quiesced_q"]
reason = "BIST status flags, taken to tck through the two-flop synchronizer u_tap.u_status_sync"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.result_q"]
reason = "the pass and fail bits change only on the edge that sets done, and the TAP captures them only while its synchronized done is high"
