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
sources.VDD = [["M9", 22.750, 2.000], ["M9", 22.750, 4.000], ["M9", 22.750, 6.000], ["M9", 22.750, 8.000], ["M9", 22.750, 10.000], ["M9", 22.750, 12.000], ["M9", 22.750, 14.000], ["M9", 22.750, 16.000], ["M9", 22.750, 18.000], ["M9", 16.500, 2.000], ["M9", 16.500, 4.000], ["M9", 16.500, 6.000], ["M9", 16.500, 8.000], ["M9", 16.500, 10.000], ["M9", 16.500, 12.000], ["M9", 16.500, 14.000], ["M9", 16.500, 16.000], ["M9", 16.500, 18.000], ["M9", 10.250, 2.000], ["M9", 10.250, 4.000], ["M9", 10.250, 6.000], ["M9", 10.250, 8.000], ["M9", 10.250, 10.000], ["M9", 10.250, 12.000], ["M9", 10.250, 14.000], ["M9", 10.250, 16.000], ["M9", 10.250, 18.000], ["M9", 22.750, 52.000], ["M9", 22.750, 54.000], ["M9", 22.750, 56.000], ["M9", 22.750, 58.000], ["M9", 22.750, 60.000], ["M9", 22.750, 62.000], ["M9", 22.750, 64.000], ["M9", 22.750, 66.000], ["M9", 22.750, 68.000], ["M9", 16.500, 52.000], ["M9", 16.500, 54.000], ["M9", 16.500, 56.000], ["M9", 16.500, 58.000], ["M9", 16.500, 60.000], ["M9", 16.500, 62.000], ["M9", 16.500, 64.000], ["M9", 16.500, 66.000], ["M9", 16.500, 68.000], ["M9", 10.250, 52.000], ["M9", 10.250, 54.000], ["M9", 10.250, 56.000], ["M9", 10.250, 58.000], ["M9", 10.250, 60.000], ["M9", 10.250, 62.000], ["M9", 10.250, 64.000], ["M9", 10.250, 66.000], ["M9", 10.250, 68.000], ["M9", 22.750, 102.000], ["M9", 22.750, 104.000], ["M9", 22.750, 106.000], ["M9", 22.750, 108.000], ["M9", 22.750, 110.000], ["M9", 22.750, 112.000], ["M9", 22.750, 114.000], ["M9", 22.750, 116.000], ["M9", 22.750, 118.000], ["M9", 16.500, 102.000], ["M9", 16.500, 104.000], ["M9", 16.500, 106.000], ["M9", 16.500, 108.000], ["M9", 16.500, 110.000], ["M9", 16.500, 112.000], ["M9", 16.500, 114.000], ["M9", 16.500, 116.000], ["M9", 16.500, 118.000], ["M9", 10.250, 102.000], ["M9", 10.250, 104.000], ["M9", 10.250, 106.000], ["M9", 10.250, 108.000], ["M9", 10.250, 110.000], ["M9", 10.250, 112.000], ["M9", 10.250, 114.000], ["M9", 10.250, 116.000], ["M9", 10.250, 118.000], ["M9", 22.750, 152.000], ["M9", 22.750, 154.000], ["M9", 22.750, 156.000], ["M9", 22.750, 158.000], ["M9", 22.750, 160.000], ["M9", 22.750, 162.000], ["M9", 22.750, 164.000], ["M9", 22.750, 166.000], ["M9", 22.750, 168.000], ["M9", 16.500, 152.000], ["M9", 16.500, 154.000], ["M9", 16.500, 156.000], ["M9", 16.500, 158.000], ["M9", 16.500, 160.000], ["M9", 16.500, 162.000], ["M9", 16.500, 164.000], ["M9", 16.500, 166.000], ["M9", 16.500, 168.000], ["M9", 10.250, 152.000], ["M9", 10.250, 154.000], ["M9", 10.250, 156.000], ["M9", 10.250, 158.000], ["M9", 10.250, 160.000], ["M9", 10.250, 162.000], ["M9", 10.250, 164.000], ["M9", 10.250, 166.000], ["M9", 10.250, 168.000], ["M9", 22.750, 202.000], ["M9", 22.750, 204.000], ["M9", 22.750, 206.000], ["M9", 22.750, 208.000], ["M9", 22.750, 210.000], ["M9", 22.750, 212.000], ["M9", 22.750, 214.000], ["M9", 22.750, 216.000], ["M9", 22.750, 218.000], ["M9", 16.500, 202.000], ["M9", 16.500, 204.000], ["M9", 16.500, 206.000], ["M9", 16.500, 208.000], ["M9", 16.500, 210.000], ["M9", 16.500, 212.000], ["M9", 16.500, 214.000], ["M9", 16.500, 216.000], ["M9", 16.500, 218.000], ["M9", 10.250, 202.000], ["M9", 10.250, 204.000], ["M9", 10.250, 206.000], ["M9", 10.250, 208.000], ["M9", 10.250, 210.000], ["M9", 10.250, 212.000], ["M9", 10.250, 214.000], ["M9", 10.250, 216.000], ["M9", 10.250, 218.000], ["M9", 72.750, 2.000], ["M9", 72.750, 4.000], ["M9", 72.750, 6.000], ["M9", 72.750, 8.000], ["M9", 72.750, 10.000], ["M9", 72.750, 12.000], ["M9", 72.750, 14.000], ["M9", 72.750, 16.000], ["M9", 72.750, 18.000], ["M9", 66.500, 2.000], ["M9", 66.500, 4.000], ["M9", 66.500, 6.000], ["M9", 66.500, 8.000], ["M9", 66.500, 10.000], ["M9", 66.500, 12.000], ["M9", 66.500, 14.000], ["M9", 66.500, 16.000], ["M9", 66.500, 18.000], ["M9", 60.250, 2.000], ["M9", 60.250, 4.000], ["M9", 60.250, 6.000], ["M9", 60.250, 8.000], ["M9", 60.250, 10.000], ["M9", 60.250, 12.000], ["M9", 60.250, 14.000], ["M9", 60.250, 16.000], ["M9", 60.250, 18.000], ["M9", 72.750, 52.000], ["M9", 72.750, 54.000], ["M9", 72.750, 56.000], ["M9", 72.750, 58.000], ["M9", 72.750, 60.000], ["M9", 72.750, 62.000], ["M9", 72.750, 64.000], ["M9", 72.750, 66.000], ["M9", 72.750, 68.000], ["M9", 66.500, 52.000], ["M9", 66.500, 54.000], ["M9", 66.500, 56.000], ["M9", 66.500, 58.000], ["M9", 66.500, 60.000], ["M9", 66.500, 62.000], ["M9", 66.500, 64.000], ["M9", 66.500, 66.000], ["M9", 66.500, 68.000], ["M9", 60.250, 52.000], ["M9", 60.250, 54.000], ["M9", 60.250, 56.000], ["M9", 60.250, 58.000], ["M9", 60.250, 60.000], ["M9", 60.250, 62.000], ["M9", 60.250, 64.000], ["M9", 60.250, 66.000], ["M9", 60.250, 68.000], ["M9", 72.750, 102.000], ["M9", 72.750, 104.000], ["M9", 72.750, 106.000], ["M9", 72.750, 108.000], ["M9", 72.750, 110.000], ["M9", 72.750, 112.000], ["M9", 72.750, 114.000], ["M9", 72.750, 116.000], ["M9", 72.750, 118.000], ["M9", 66.500, 102.000], ["M9", 66.500, 104.000], ["M9", 66.500, 106.000], ["M9", 66.500, 108.000], ["M9", 66.500, 110.000], ["M9", 66.500, 112.000], ["M9", 66.500, 114.000], ["M9", 66.500, 116.000], ["M9", 66.500, 118.000], ["M9", 60.250, 102.000], ["M9", 60.250, 104.000], ["M9", 60.250, 106.000], ["M9", 60.250, 108.000], ["M9", 60.250, 110.000], ["M9", 60.250, 112.000], ["M9", 60.250, 114.000], ["M9", 60.250, 116.000], ["M9", 60.250, 118.000], ["M9", 72.750, 152.000], ["M9", 72.750, 154.000], ["M9", 72.750, 156.000], ["M9", 72.750, 158.000], ["M9", 72.750, 160.000], ["M9", 72.750, 162.000], ["M9", 72.750, 164.000], ["M9", 72.750, 166.000], ["M9", 72.750, 168.000], ["M9", 66.500, 152.000], ["M9", 66.500, 154.000], ["M9", 66.500, 156.000], ["M9", 66.500, 158.000], ["M9", 66.500, 160.000], ["M9", 66.500, 162.000], ["M9", 66.500, 164.000], ["M9", 66.500, 166.000], ["M9", 66.500, 168.000], ["M9", 60.250, 152.000], ["M9", 60.250, 154.000], ["M9", 60.250, 156.000], ["M9", 60.250, 158.000], ["M9", 60.250, 160.000], ["M9", 60.250, 162.000], ["M9", 60.250, 164.000], ["M9", 60.250, 166.000], ["M9", 60.250, 168.000], ["M9", 72.750, 202.000], ["M9", 72.750, 204.000], ["M9", 72.750, 206.000], ["M9", 72.750, 208.000], ["M9", 72.750, 210.000], ["M9", 72.750, 212.000], ["M9", 72.750, 214.000], ["M9", 72.750, 216.000], ["M9", 72.750, 218.000], ["M9", 66.500, 202.000], ["M9", 66.500, 204.000], ["M9", 66.500, 206.000], ["M9", 66.500, 208.000], ["M9", 66.500, 210.000], ["M9", 66.500, 212.000], ["M9", 66.500, 214.000], ["M9", 66.500, 216.000], ["M9", 66.500, 218.000], ["M9", 60.250, 202.000], ["M9", 60.250, 204.000], ["M9", 60.250, 206.000], ["M9", 60.250, 208.000], ["M9", 60.250, 210.000], ["M9", 60.250, 212.000], ["M9", 60.250, 214.000], ["M9", 60.250, 216.000], ["M9", 60.250, 218.000], ["M9", 122.750, 2.000], ["M9", 122.750, 4.000], ["M9", 122.750, 6.000], ["M9", 122.750, 8.000], ["M9", 122.750, 10.000], ["M9", 122.750, 12.000], ["M9", 122.750, 14.000], ["M9", 122.750, 16.000], ["M9", 122.750, 18.000], ["M9", 116.500, 2.000], ["M9", 116.500, 4.000], ["M9", 116.500, 6.000], ["M9", 116.500, 8.000], ["M9", 116.500, 10.000], ["M9", 116.500, 12.000], ["M9", 116.500, 14.000], ["M9", 116.500, 16.000], ["M9", 116.500, 18.000], ["M9", 110.250, 2.000], ["M9", 110.250, 4.000], ["M9", 110.250, 6.000], ["M9", 110.250, 8.000], ["M9", 110.250, 10.000], ["M9", 110.250, 12.000], ["M9", 110.250, 14.000], ["M9", 110.250, 16.000], ["M9", 110.250, 18.000], ["M9", 122.750, 52.000], ["M9", 122.750, 54.000], ["M9", 122.750, 56.000], ["M9", 122.750, 58.000], ["M9", 122.750, 60.000], ["M9", 122.750, 62.000], ["M9", 122.750, 64.000], ["M9", 122.750, 66.000], ["M9", 122.750, 68.000], ["M9", 116.500, 52.000], ["M9", 116.500, 54.000], ["M9", 116.500, 56.000], ["M9", 116.500, 58.000], ["M9", 116.500, 60.000], ["M9", 116.500, 62.000], ["M9", 116.500, 64.000], ["M9", 116.500, 66.000], ["M9", 116.500, 68.000], ["M9", 110.250, 52.000], ["M9", 110.250, 54.000], ["M9", 110.250, 56.000], ["M9", 110.250, 58.000], ["M9", 110.250, 60.000], ["M9", 110.250, 62.000], ["M9", 110.250, 64.000], ["M9", 110.250, 66.000], ["M9", 110.250, 68.000], ["M9", 122.750, 102.000], ["M9", 122.750, 104.000], ["M9", 122.750, 106.000], ["M9", 122.750, 108.000], ["M9", 122.750, 110.000], ["M9", 122.750, 112.000], ["M9", 122.750, 114.000], ["M9", 122.750, 116.000], ["M9", 122.750, 118.000], ["M9", 116.500, 102.000], ["M9", 116.500, 104.000], ["M9", 116.500, 106.000], ["M9", 116.500, 108.000], ["M9", 116.500, 110.000], ["M9", 116.500, 112.000], ["M9", 116.500, 114.000], ["M9", 116.500, 116.000], ["M9", 116.500, 118.000], ["M9", 110.250, 102.000], ["M9", 110.250, 104.000], ["M9", 110.250, 106.000], ["M9", 110.250, 108.000], ["M9", 110.250, 110.000], ["M9", 110.250, 112.000], ["M9", 110.250, 114.000], ["M9", 110.250, 116.000], ["M9", 110.250, 118.000], ["M9", 122.750, 152.000], ["M9", 122.750, 154.000], ["M9", 122.750, 156.000], ["M9", 122.750, 158.000], ["M9", 122.750, 160.000], ["M9", 122.750, 162.000], ["M9", 122.750, 164.000], ["M9", 122.750, 166.000], ["M9", 122.750, 168.000], ["M9", 116.500, 152.000], ["M9", 116.500, 154.000], ["M9", 116.500, 156.000], ["M9", 116.500, 158.000], ["M9", 116.500, 160.000], ["M9", 116.500, 162.000], ["M9", 116.500, 164.000], ["M9", 116.500, 166.000], ["M9", 116.500, 168.000], ["M9", 110.250, 152.000], ["M9", 110.250, 154.000], ["M9", 110.250, 156.000], ["M9", 110.250, 158.000], ["M9", 110.250, 160.000], ["M9", 110.250, 162.000], ["M9", 110.250, 164.000], ["M9", 110.250, 166.000], ["M9", 110.250, 168.000], ["M9", 122.750, 202.000], ["M9", 122.750, 204.000], ["M9", 122.750, 206.000], ["M9", 122.750, 208.000], ["M9", 122.750, 210.000], ["M9", 122.750, 212.000], ["M9", 122.750, 214.000], ["M9", 122.750, 216.000], ["M9", 122.750, 218.000], ["M9", 116.500, 202.000], ["M9", 116.500, 204.000], ["M9", 116.500, 206.000], ["M9", 116.500, 208.000], ["M9", 116.500, 210.000], ["M9", 116.500, 212.000], ["M9", 116.500, 214.000], ["M9", 116.500, 216.000], ["M9", 116.500, 218.000], ["M9", 110.250, 202.000], ["M9", 110.250, 204.000], ["M9", 110.250, 206.000], ["M9", 110.250, 208.000], ["M9", 110.250, 210.000], ["M9", 110.250, 212.000], ["M9", 110.250, 214.000], ["M9", 110.250, 216.000], ["M9", 110.250, 218.000], ["M9", 172.750, 2.000], ["M9", 172.750, 4.000], ["M9", 172.750, 6.000], ["M9", 172.750, 8.000], ["M9", 172.750, 10.000], ["M9", 172.750, 12.000], ["M9", 172.750, 14.000], ["M9", 172.750, 16.000], ["M9", 172.750, 18.000], ["M9", 166.500, 2.000], ["M9", 166.500, 4.000], ["M9", 166.500, 6.000], ["M9", 166.500, 8.000], ["M9", 166.500, 10.000], ["M9", 166.500, 12.000], ["M9", 166.500, 14.000], ["M9", 166.500, 16.000], ["M9", 166.500, 18.000], ["M9", 160.250, 2.000], ["M9", 160.250, 4.000], ["M9", 160.250, 6.000], ["M9", 160.250, 8.000], ["M9", 160.250, 10.000], ["M9", 160.250, 12.000], ["M9", 160.250, 14.000], ["M9", 160.250, 16.000], ["M9", 160.250, 18.000], ["M9", 172.750, 52.000], ["M9", 172.750, 54.000], ["M9", 172.750, 56.000], ["M9", 172.750, 58.000], ["M9", 172.750, 60.000], ["M9", 172.750, 62.000], ["M9", 172.750, 64.000], ["M9", 172.750, 66.000], ["M9", 172.750, 68.000], ["M9", 166.500, 52.000], ["M9", 166.500, 54.000], ["M9", 166.500, 56.000], ["M9", 166.500, 58.000], ["M9", 166.500, 60.000], ["M9", 166.500, 62.000], ["M9", 166.500, 64.000], ["M9", 166.500, 66.000], ["M9", 166.500, 68.000], ["M9", 160.250, 52.000], ["M9", 160.250, 54.000], ["M9", 160.250, 56.000], ["M9", 160.250, 58.000], ["M9", 160.250, 60.000], ["M9", 160.250, 62.000], ["M9", 160.250, 64.000], ["M9", 160.250, 66.000], ["M9", 160.250, 68.000], ["M9", 172.750, 102.000], ["M9", 172.750, 104.000], ["M9", 172.750, 106.000], ["M9", 172.750, 108.000], ["M9", 172.750, 110.000], ["M9", 172.750, 112.000], ["M9", 172.750, 114.000], ["M9", 172.750, 116.000], ["M9", 172.750, 118.000], ["M9", 166.500, 102.000], ["M9", 166.500, 104.000], ["M9", 166.500, 106.000], ["M9", 166.500, 108.000], ["M9", 166.500, 110.000], ["M9", 166.500, 112.000], ["M9", 166.500, 114.000], ["M9", 166.500, 116.000], ["M9", 166.500, 118.000], ["M9", 160.250, 102.000], ["M9", 160.250, 104.000], ["M9", 160.250, 106.000], ["M9", 160.250, 108.000], ["M9", 160.250, 110.000], ["M9", 160.250, 112.000], ["M9", 160.250, 114.000], ["M9", 160.250, 116.000], ["M9", 160.250, 118.000], ["M9", 172.750, 152.000], ["M9", 172.750, 154.000], ["M9", 172.750, 156.000], ["M9", 172.750, 158.000], ["M9", 172.750, 160.000], ["M9", 172.750, 162.000], ["M9", 172.750, 164.000], ["M9", 172.750, 166.000], ["M9", 172.750, 168.000], ["M9", 166.500, 152.000], ["M9", 166.500, 154.000], ["M9", 166.500, 156.000], ["M9", 166.500, 158.000], ["M9", 166.500, 160.000], ["M9", 166.500, 162.000], ["M9", 166.500, 164.000], ["M9", 166.500, 166.000], ["M9", 166.500, 168.000], ["M9", 160.250, 152.000], ["M9", 160.250, 154.000], ["M9", 160.250, 156.000], ["M9", 160.250, 158.000], ["M9", 160.250, 160.000], ["M9", 160.250, 162.000], ["M9", 160.250, 164.000], ["M9", 160.250, 166.000], ["M9", 160.250, 168.000], ["M9", 172.750, 202.000], ["M9", 172.750, 204.000], ["M9", 172.750, 206.000], ["M9", 172.750, 208.000], ["M9", 172.750, 210.000], ["M9", 172.750, 212.000], ["M9", 172.750, 214.000], ["M9", 172.750, 216.000], ["M9", 172.750, 218.000], ["M9", 166.500, 202.000], ["M9", 166.500, 204.000], ["M9", 166.500, 206.000], ["M9", 166.500, 208.000], ["M9", 166.500, 210.000], ["M9", 166.500, 212.000], ["M9", 166.500, 214.000], ["M9", 166.500, 216.000], ["M9", 166.500, 218.000], ["M9", 160.250, 202.000], ["M9", 160.250, 204.000], ["M9", 160.250, 206.000], ["M9", 160.250, 208.000], ["M9", 160.250, 210.000], ["M9", 160.250, 212.000], ["M9", 160.250, 214.000], ["M9", 160.250, 216.000], ["M9", 160.250, 218.000], ["M9", 222.750, 2.000], ["M9", 222.750, 4.000], ["M9", 222.750, 6.000], ["M9", 222.750, 8.000], ["M9", 222.750, 10.000], ["M9", 222.750, 12.000], ["M9", 222.750, 14.000], ["M9", 222.750, 16.000], ["M9", 222.750, 18.000], ["M9", 216.500, 2.000], ["M9", 216.500, 4.000], ["M9", 216.500, 6.000], ["M9", 216.500, 8.000], ["M9", 216.500, 10.000], ["M9", 216.500, 12.000], ["M9", 216.500, 14.000], ["M9", 216.500, 16.000], ["M9", 216.500, 18.000], ["M9", 210.250, 2.000], ["M9", 210.250, 4.000], ["M9", 210.250, 6.000], ["M9", 210.250, 8.000], ["M9", 210.250, 10.000], ["M9", 210.250, 12.000], ["M9", 210.250, 14.000], ["M9", 210.250, 16.000], ["M9", 210.250, 18.000], ["M9", 222.750, 52.000], ["M9", 222.750, 54.000], ["M9", 222.750, 56.000], ["M9", 222.750, 58.000], ["M9", 222.750, 60.000], ["M9", 222.750, 62.000], ["M9", 222.750, 64.000], ["M9", 222.750, 66.000], ["M9", 222.750, 68.000], ["M9", 216.500, 52.000], ["M9", 216.500, 54.000], ["M9", 216.500, 56.000], ["M9", 216.500, 58.000], ["M9", 216.500, 60.000], ["M9", 216.500, 62.000], ["M9", 216.500, 64.000], ["M9", 216.500, 66.000], ["M9", 216.500, 68.000], ["M9", 210.250, 52.000], ["M9", 210.250, 54.000], ["M9", 210.250, 56.000], ["M9", 210.250, 58.000], ["M9", 210.250, 60.000], ["M9", 210.250, 62.000], ["M9", 210.250, 64.000], ["M9", 210.250, 66.000], ["M9", 210.250, 68.000], ["M9", 222.750, 102.000], ["M9", 222.750, 104.000], ["M9", 222.750, 106.000], ["M9", 222.750, 108.000], ["M9", 222.750, 110.000], ["M9", 222.750, 112.000], ["M9", 222.750, 114.000], ["M9", 222.750, 116.000], ["M9", 222.750, 118.000], ["M9", 216.500, 102.000], ["M9", 216.500, 104.000], ["M9", 216.500, 106.000], ["M9", 216.500, 108.000], ["M9", 216.500, 110.000], ["M9", 216.500, 112.000], ["M9", 216.500, 114.000], ["M9", 216.500, 116.000], ["M9", 216.500, 118.000], ["M9", 210.250, 102.000], ["M9", 210.250, 104.000], ["M9", 210.250, 106.000], ["M9", 210.250, 108.000], ["M9", 210.250, 110.000], ["M9", 210.250, 112.000], ["M9", 210.250, 114.000], ["M9", 210.250, 116.000], ["M9", 210.250, 118.000], ["M9", 222.750, 152.000], ["M9", 222.750, 154.000], ["M9", 222.750, 156.000], ["M9", 222.750, 158.000], ["M9", 222.750, 160.000], ["M9", 222.750, 162.000], ["M9", 222.750, 164.000], ["M9", 222.750, 166.000], ["M9", 222.750, 168.000], ["M9", 216.500, 152.000], ["M9", 216.500, 154.000], ["M9", 216.500, 156.000], ["M9", 216.500, 158.000], ["M9", 216.500, 160.000], ["M9", 216.500, 162.000], ["M9", 216.500, 164.000], ["M9", 216.500, 166.000], ["M9", 216.500, 168.000], ["M9", 210.250, 152.000], ["M9", 210.250, 154.000], ["M9", 210.250, 156.000], ["M9", 210.250, 158.000], ["M9", 210.250, 160.000], ["M9", 210.250, 162.000], ["M9", 210.250, 164.000], ["M9", 210.250, 166.000], ["M9", 210.250, 168.000], ["M9", 222.750, 202.000], ["M9", 222.750, 204.000], ["M9", 222.750, 206.000], ["M9", 222.750, 208.000], ["M9", 222.750, 210.000], ["M9", 222.750, 212.000], ["M9", 222.750, 214.000], ["M9", 222.750, 216.000], ["M9", 222.750, 218.000], ["M9", 216.500, 202.000], ["M9", 216.500, 204.000], ["M9", 216.500, 206.000], ["M9", 216.500, 208.000], ["M9", 216.500, 210.000], ["M9", 216.500, 212.000], ["M9", 216.500, 214.000], ["M9", 216.500, 216.000], ["M9", 216.500, 218.000], ["M9", 210.250, 202.000], ["M9", 210.250, 204.000], ["M9", 210.250, 206.000], ["M9", 210.250, 208.000], ["M9", 210.250, 210.000], ["M9", 210.250, 212.000], ["M9", 210.250, 214.000], ["M9", 210.250, 216.000], ["M9", 210.250, 218.000], ["M9", 272.750, 2.000], ["M9", 272.750, 4.000], ["M9", 272.750, 6.000], ["M9", 272.750, 8.000], ["M9", 272.750, 10.000], ["M9", 272.750, 12.000], ["M9", 272.750, 14.000], ["M9", 272.750, 16.000], ["M9", 272.750, 18.000], ["M9", 266.500, 2.000], ["M9", 266.500, 4.000], ["M9", 266.500, 6.000], ["M9", 266.500, 8.000], ["M9", 266.500, 10.000], ["M9", 266.500, 12.000], ["M9", 266.500, 14.000], ["M9", 266.500, 16.000], ["M9", 266.500, 18.000], ["M9", 260.250, 2.000], ["M9", 260.250, 4.000], ["M9", 260.250, 6.000], ["M9", 260.250, 8.000], ["M9", 260.250, 10.000], ["M9", 260.250, 12.000], ["M9", 260.250, 14.000], ["M9", 260.250, 16.000], ["M9", 260.250, 18.000], ["M9", 272.750, 52.000], ["M9", 272.750, 54.000], ["M9", 272.750, 56.000], ["M9", 272.750, 58.000], ["M9", 272.750, 60.000], ["M9", 272.750, 62.000], ["M9", 272.750, 64.000], ["M9", 272.750, 66.000], ["M9", 272.750, 68.000], ["M9", 266.500, 52.000], ["M9", 266.500, 54.000], ["M9", 266.500, 56.000], ["M9", 266.500, 58.000], ["M9", 266.500, 60.000], ["M9", 266.500, 62.000], ["M9", 266.500, 64.000], ["M9", 266.500, 66.000], ["M9", 266.500, 68.000], ["M9", 260.250, 52.000], ["M9", 260.250, 54.000], ["M9", 260.250, 56.000], ["M9", 260.250, 58.000], ["M9", 260.250, 60.000], ["M9", 260.250, 62.000], ["M9", 260.250, 64.000], ["M9", 260.250, 66.000], ["M9", 260.250, 68.000], ["M9", 272.750, 102.000], ["M9", 272.750, 104.000], ["M9", 272.750, 106.000], ["M9", 272.750, 108.000], ["M9", 272.750, 110.000], ["M9", 272.750, 112.000], ["M9", 272.750, 114.000], ["M9", 272.750, 116.000], ["M9", 272.750, 118.000], ["M9", 266.500, 102.000], ["M9", 266.500, 104.000], ["M9", 266.500, 106.000], ["M9", 266.500, 108.000], ["M9", 266.500, 110.000], ["M9", 266.500, 112.000], ["M9", 266.500, 114.000], ["M9", 266.500, 116.000], ["M9", 266.500, 118.000], ["M9", 260.250, 102.000], ["M9", 260.250, 104.000], ["M9", 260.250, 106.000], ["M9", 260.250, 108.000], ["M9", 260.250, 110.000], ["M9", 260.250, 112.000], ["M9", 260.250, 114.000], ["M9", 260.250, 116.000], ["M9", 260.250, 118.000], ["M9", 272.750, 152.000], ["M9", 272.750, 154.000], ["M9", 272.750, 156.000], ["M9", 272.750, 158.000], ["M9", 272.750, 160.000], ["M9", 272.750, 162.000], ["M9", 272.750, 164.000], ["M9", 272.750, 166.000], ["M9", 272.750, 168.000], ["M9", 266.500, 152.000], ["M9", 266.500, 154.000], ["M9", 266.500, 156.000], ["M9", 266.500, 158.000], ["M9", 266.500, 160.000], ["M9", 266.500, 162.000], ["M9", 266.500, 164.000], ["M9", 266.500, 166.000], ["M9", 266.500, 168.000], ["M9", 260.250, 152.000], ["M9", 260.250, 154.000], ["M9", 260.250, 156.000], ["M9", 260.250, 158.000], ["M9", 260.250, 160.000], ["M9", 260.250, 162.000], ["M9", 260.250, 164.000], ["M9", 260.250, 166.000], ["M9", 260.250, 168.000], ["M9", 272.750, 202.000], ["M9", 272.750, 204.000], ["M9", 272.750, 206.000], ["M9", 272.750, 208.000], ["M9", 272.750, 210.000], ["M9", 272.750, 212.000], ["M9", 272.750, 214.000], ["M9", 272.750, 216.000], ["M9", 272.750, 218.000], ["M9", 266.500, 202.000], ["M9", 266.500, 204.000], ["M9", 266.500, 206.000], ["M9", 266.500, 208.000], ["M9", 266.500, 210.000], ["M9", 266.500, 212.000], ["M9", 266.500, 214.000], ["M9", 266.500, 216.000], ["M9", 266.500, 218.000], ["M9", 260.250, 202.000], ["M9", 260.250, 204.000], ["M9", 260.250, 206.000], ["M9", 260.250, 208.000], ["M9", 260.250, 210.000], ["M9", 260.250, 212.000], ["M9", 260.250, 214.000], ["M9", 260.250, 216.000], ["M9", 260.250, 218.000], ["M9", 322.750, 2.000], ["M9", 322.750, 4.000], ["M9", 322.750, 6.000], ["M9", 322.750, 8.000], ["M9", 322.750, 10.000], ["M9", 322.750, 12.000], ["M9", 322.750, 14.000], ["M9", 322.750, 16.000], ["M9", 322.750, 18.000], ["M9", 316.500, 2.000], ["M9", 316.500, 4.000], ["M9", 316.500, 6.000], ["M9", 316.500, 8.000], ["M9", 316.500, 10.000], ["M9", 316.500, 12.000], ["M9", 316.500, 14.000], ["M9", 316.500, 16.000], ["M9", 316.500, 18.000], ["M9", 310.250, 2.000], ["M9", 310.250, 4.000], ["M9", 310.250, 6.000], ["M9", 310.250, 8.000], ["M9", 310.250, 10.000], ["M9", 310.250, 12.000], ["M9", 310.250, 14.000], ["M9", 310.250, 16.000], ["M9", 310.250, 18.000], ["M9", 322.750, 52.000], ["M9", 322.750, 54.000], ["M9", 322.750, 56.000], ["M9", 322.750, 58.000], ["M9", 322.750, 60.000], ["M9", 322.750, 62.000], ["M9", 322.750, 64.000], ["M9", 322.750, 66.000], ["M9", 322.750, 68.000], ["M9", 316.500, 52.000], ["M9", 316.500, 54.000], ["M9", 316.500, 56.000], ["M9", 316.500, 58.000], ["M9", 316.500, 60.000], ["M9", 316.500, 62.000], ["M9", 316.500, 64.000], ["M9", 316.500, 66.000], ["M9", 316.500, 68.000], ["M9", 310.250, 52.000], ["M9", 310.250, 54.000], ["M9", 310.250, 56.000], ["M9", 310.250, 58.000], ["M9", 310.250, 60.000], ["M9", 310.250, 62.000], ["M9", 310.250, 64.000], ["M9", 310.250, 66.000], ["M9", 310.250, 68.000], ["M9", 322.750, 102.000], ["M9", 322.750, 104.000], ["M9", 322.750, 106.000], ["M9", 322.750, 108.000], ["M9", 322.750, 110.000], ["M9", 322.750, 112.000], ["M9", 322.750, 114.000], ["M9", 322.750, 116.000], ["M9", 322.750, 118.000], ["M9", 316.500, 102.000], ["M9", 316.500, 104.000], ["M9", 316.500, 106.000], ["M9", 316.500, 108.000], ["M9", 316.500, 110.000], ["M9", 316.500, 112.000], ["M9", 316.500, 114.000], ["M9", 316.500, 116.000], ["M9", 316.500, 118.000], ["M9", 310.250, 102.000], ["M9", 310.250, 104.000], ["M9", 310.250, 106.000], ["M9", 310.250, 108.000], ["M9", 310.250, 110.000], ["M9", 310.250, 112.000], ["M9", 310.250, 114.000], ["M9", 310.250, 116.000], ["M9", 310.250, 118.000], ["M9", 322.750, 152.000], ["M9", 322.750, 154.000], ["M9", 322.750, 156.000], ["M9", 322.750, 158.000], ["M9", 322.750, 160.000], ["M9", 322.750, 162.000], ["M9", 322.750, 164.000], ["M9", 322.750, 166.000], ["M9", 322.750, 168.000], ["M9", 316.500, 152.000], ["M9", 316.500, 154.000], ["M9", 316.500, 156.000], ["M9", 316.500, 158.000], ["M9", 316.500, 160.000], ["M9", 316.500, 162.000], ["M9", 316.500, 164.000], ["M9", 316.500, 166.000], ["M9", 316.500, 168.000], ["M9", 310.250, 152.000], ["M9", 310.250, 154.000], ["M9", 310.250, 156.000], ["M9", 310.250, 158.000], ["M9", 310.250, 160.000], ["M9", 310.250, 162.000], ["M9", 310.250, 164.000], ["M9", 310.250, 166.000], ["M9", 310.250, 168.000], ["M9", 322.750, 202.000], ["M9", 322.750, 204.000], ["M9", 322.750, 206.000], ["M9", 322.750, 208.000], ["M9", 322.750, 210.000], ["M9", 322.750, 212.000], ["M9", 322.750, 214.000], ["M9", 322.750, 216.000], ["M9", 322.750, 218.000], ["M9", 316.500, 202.000], ["M9", 316.500, 204.000], ["M9", 316.500, 206.000], ["M9", 316.500, 208.000], ["M9", 316.500, 210.000], ["M9", 316.500, 212.000], ["M9", 316.500, 214.000], ["M9", 316.500, 216.000], ["M9", 316.500, 218.000], ["M9", 310.250, 202.000], ["M9", 310.250, 204.000], ["M9", 310.250, 206.000], ["M9", 310.250, 208.000], ["M9", 310.250, 210.000], ["M9", 310.250, 212.000], ["M9", 310.250, 214.000], ["M9", 310.250, 216.000], ["M9", 310.250, 218.000]]
sources.VSS = [["M9", 44.750, 27.000], ["M9", 44.750, 29.000], ["M9", 44.750, 31.000], ["M9", 44.750, 33.000], ["M9", 44.750, 35.000], ["M9", 44.750, 37.000], ["M9", 44.750, 39.000], ["M9", 44.750, 41.000], ["M9", 44.750, 43.000], ["M9", 38.500, 27.000], ["M9", 38.500, 29.000], ["M9", 38.500, 31.000], ["M9", 38.500, 33.000], ["M9", 38.500, 35.000], ["M9", 38.500, 37.000], ["M9", 38.500, 39.000], ["M9", 38.500, 41.000], ["M9", 38.500, 43.000], ["M9", 32.250, 27.000], ["M9", 32.250, 29.000], ["M9", 32.250, 31.000], ["M9", 32.250, 33.000], ["M9", 32.250, 35.000], ["M9", 32.250, 37.000], ["M9", 32.250, 39.000], ["M9", 32.250, 41.000], ["M9", 32.250, 43.000], ["M9", 44.750, 77.000], ["M9", 44.750, 79.000], ["M9", 44.750, 81.000], ["M9", 44.750, 83.000], ["M9", 44.750, 85.000], ["M9", 44.750, 87.000], ["M9", 44.750, 89.000], ["M9", 44.750, 91.000], ["M9", 44.750, 93.000], ["M9", 38.500, 77.000], ["M9", 38.500, 79.000], ["M9", 38.500, 81.000], ["M9", 38.500, 83.000], ["M9", 38.500, 85.000], ["M9", 38.500, 87.000], ["M9", 38.500, 89.000], ["M9", 38.500, 91.000], ["M9", 38.500, 93.000], ["M9", 32.250, 77.000], ["M9", 32.250, 79.000], ["M9", 32.250, 81.000], ["M9", 32.250, 83.000], ["M9", 32.250, 85.000], ["M9", 32.250, 87.000], ["M9", 32.250, 89.000], ["M9", 32.250, 91.000], ["M9", 32.250, 93.000], ["M9", 44.750, 127.000], ["M9", 44.750, 129.000], ["M9", 44.750, 131.000], ["M9", 44.750, 133.000], ["M9", 44.750, 135.000], ["M9", 44.750, 137.000], ["M9", 44.750, 139.000], ["M9", 44.750, 141.000], ["M9", 44.750, 143.000], ["M9", 38.500, 127.000], ["M9", 38.500, 129.000], ["M9", 38.500, 131.000], ["M9", 38.500, 133.000], ["M9", 38.500, 135.000], ["M9", 38.500, 137.000], ["M9", 38.500, 139.000], ["M9", 38.500, 141.000], ["M9", 38.500, 143.000], ["M9", 32.250, 127.000], ["M9", 32.250, 129.000], ["M9", 32.250, 131.000], ["M9", 32.250, 133.000], ["M9", 32.250, 135.000], ["M9", 32.250, 137.000], ["M9", 32.250, 139.000], ["M9", 32.250, 141.000], ["M9", 32.250, 143.000], ["M9", 44.750, 177.000], ["M9", 44.750, 179.000], ["M9", 44.750, 181.000], ["M9", 44.750, 183.000], ["M9", 44.750, 185.000], ["M9", 44.750, 187.000], ["M9", 44.750, 189.000], ["M9", 44.750, 191.000], ["M9", 44.750, 193.000], ["M9", 38.500, 177.000], ["M9", 38.500, 179.000], ["M9", 38.500, 181.000], ["M9", 38.500, 183.000], ["M9", 38.500, 185.000], ["M9", 38.500, 187.000], ["M9", 38.500, 189.000], ["M9", 38.500, 191.000], ["M9", 38.500, 193.000], ["M9", 32.250, 177.000], ["M9", 32.250, 179.000], ["M9", 32.250, 181.000], ["M9", 32.250, 183.000], ["M9", 32.250, 185.000], ["M9", 32.250, 187.000], ["M9", 32.250, 189.000], ["M9", 32.250, 191.000], ["M9", 32.250, 193.000], ["M9", 94.750, 27.000], ["M9", 94.750, 29.000], ["M9", 94.750, 31.000], ["M9", 94.750, 33.000], ["M9", 94.750, 35.000], ["M9", 94.750, 37.000], ["M9", 94.750, 39.000], ["M9", 94.750, 41.000], ["M9", 94.750, 43.000], ["M9", 88.500, 27.000], ["M9", 88.500, 29.000], ["M9", 88.500, 31.000], ["M9", 88.500, 33.000], ["M9", 88.500, 35.000], ["M9", 88.500, 37.000], ["M9", 88.500, 39.000], ["M9", 88.500, 41.000], ["M9", 88.500, 43.000], ["M9", 82.250, 27.000], ["M9", 82.250, 29.000], ["M9", 82.250, 31.000], ["M9", 82.250, 33.000], ["M9", 82.250, 35.000], ["M9", 82.250, 37.000], ["M9", 82.250, 39.000], ["M9", 82.250, 41.000], ["M9", 82.250, 43.000], ["M9", 94.750, 77.000], ["M9", 94.750, 79.000], ["M9", 94.750, 81.000], ["M9", 94.750, 83.000], ["M9", 94.750, 85.000], ["M9", 94.750, 87.000], ["M9", 94.750, 89.000], ["M9", 94.750, 91.000], ["M9", 94.750, 93.000], ["M9", 88.500, 77.000], ["M9", 88.500, 79.000], ["M9", 88.500, 81.000], ["M9", 88.500, 83.000], ["M9", 88.500, 85.000], ["M9", 88.500, 87.000], ["M9", 88.500, 89.000], ["M9", 88.500, 91.000], ["M9", 88.500, 93.000], ["M9", 82.250, 77.000], ["M9", 82.250, 79.000], ["M9", 82.250, 81.000], ["M9", 82.250, 83.000], ["M9", 82.250, 85.000], ["M9", 82.250, 87.000], ["M9", 82.250, 89.000], ["M9", 82.250, 91.000], ["M9", 82.250, 93.000], ["M9", 94.750, 127.000], ["M9", 94.750, 129.000], ["M9", 94.750, 131.000], ["M9", 94.750, 133.000], ["M9", 94.750, 135.000], ["M9", 94.750, 137.000], ["M9", 94.750, 139.000], ["M9", 94.750, 141.000], ["M9", 94.750, 143.000], ["M9", 88.500, 127.000], ["M9", 88.500, 129.000], ["M9", 88.500, 131.000], ["M9", 88.500, 133.000], ["M9", 88.500, 135.000], ["M9", 88.500, 137.000], ["M9", 88.500, 139.000], ["M9", 88.500, 141.000], ["M9", 88.500, 143.000], ["M9", 82.250, 127.000], ["M9", 82.250, 129.000], ["M9", 82.250, 131.000], ["M9", 82.250, 133.000], ["M9", 82.250, 135.000], ["M9", 82.250, 137.000], ["M9", 82.250, 139.000], ["M9", 82.250, 141.000], ["M9", 82.250, 143.000], ["M9", 94.750, 177.000], ["M9", 94.750, 179.000], ["M9", 94.750, 181.000], ["M9", 94.750, 183.000], ["M9", 94.750, 185.000], ["M9", 94.750, 187.000], ["M9", 94.750, 189.000], ["M9", 94.750, 191.000], ["M9", 94.750, 193.000], ["M9", 88.500, 177.000], ["M9", 88.500, 179.000], ["M9", 88.500, 181.000], ["M9", 88.500, 183.000], ["M9", 88.500, 185.000], ["M9", 88.500, 187.000], ["M9", 88.500, 189.000], ["M9", 88.500, 191.000], ["M9", 88.500, 193.000], ["M9", 82.250, 177.000], ["M9", 82.250, 179.000], ["M9", 82.250, 181.000], ["M9", 82.250, 183.000], ["M9", 82.250, 185.000], ["M9", 82.250, 187.000], ["M9", 82.250, 189.000], ["M9", 82.250, 191.000], ["M9", 82.250, 193.000], ["M9", 144.750, 27.000], ["M9", 144.750, 29.000], ["M9", 144.750, 31.000], ["M9", 144.750, 33.000], ["M9", 144.750, 35.000], ["M9", 144.750, 37.000], ["M9", 144.750, 39.000], ["M9", 144.750, 41.000], ["M9", 144.750, 43.000], ["M9", 138.500, 27.000], ["M9", 138.500, 29.000], ["M9", 138.500, 31.000], ["M9", 138.500, 33.000], ["M9", 138.500, 35.000], ["M9", 138.500, 37.000], ["M9", 138.500, 39.000], ["M9", 138.500, 41.000], ["M9", 138.500, 43.000], ["M9", 132.250, 27.000], ["M9", 132.250, 29.000], ["M9", 132.250, 31.000], ["M9", 132.250, 33.000], ["M9", 132.250, 35.000], ["M9", 132.250, 37.000], ["M9", 132.250, 39.000], ["M9", 132.250, 41.000], ["M9", 132.250, 43.000], ["M9", 144.750, 77.000], ["M9", 144.750, 79.000], ["M9", 144.750, 81.000], ["M9", 144.750, 83.000], ["M9", 144.750, 85.000], ["M9", 144.750, 87.000], ["M9", 144.750, 89.000], ["M9", 144.750, 91.000], ["M9", 144.750, 93.000], ["M9", 138.500, 77.000], ["M9", 138.500, 79.000], ["M9", 138.500, 81.000], ["M9", 138.500, 83.000], ["M9", 138.500, 85.000], ["M9", 138.500, 87.000], ["M9", 138.500, 89.000], ["M9", 138.500, 91.000], ["M9", 138.500, 93.000], ["M9", 132.250, 77.000], ["M9", 132.250, 79.000], ["M9", 132.250, 81.000], ["M9", 132.250, 83.000], ["M9", 132.250, 85.000], ["M9", 132.250, 87.000], ["M9", 132.250, 89.000], ["M9", 132.250, 91.000], ["M9", 132.250, 93.000], ["M9", 144.750, 127.000], ["M9", 144.750, 129.000], ["M9", 144.750, 131.000], ["M9", 144.750, 133.000], ["M9", 144.750, 135.000], ["M9", 144.750, 137.000], ["M9", 144.750, 139.000], ["M9", 144.750, 141.000], ["M9", 144.750, 143.000], ["M9", 138.500, 127.000], ["M9", 138.500, 129.000], ["M9", 138.500, 131.000], ["M9", 138.500, 133.000], ["M9", 138.500, 135.000], ["M9", 138.500, 137.000], ["M9", 138.500, 139.000], ["M9", 138.500, 141.000], ["M9", 138.500, 143.000], ["M9", 132.250, 127.000], ["M9", 132.250, 129.000], ["M9", 132.250, 131.000], ["M9", 132.250, 133.000], ["M9", 132.250, 135.000], ["M9", 132.250, 137.000], ["M9", 132.250, 139.000], ["M9", 132.250, 141.000], ["M9", 132.250, 143.000], ["M9", 144.750, 177.000], ["M9", 144.750, 179.000], ["M9", 144.750, 181.000], ["M9", 144.750, 183.000], ["M9", 144.750, 185.000], ["M9", 144.750, 187.000], ["M9", 144.750, 189.000], ["M9", 144.750, 191.000], ["M9", 144.750, 193.000], ["M9", 138.500, 177.000], ["M9", 138.500, 179.000], ["M9", 138.500, 181.000], ["M9", 138.500, 183.000], ["M9", 138.500, 185.000], ["M9", 138.500, 187.000], ["M9", 138.500, 189.000], ["M9", 138.500, 191.000], ["M9", 138.500, 193.000], ["M9", 132.250, 177.000], ["M9", 132.250, 179.000], ["M9", 132.250, 181.000], ["M9", 132.250, 183.000], ["M9", 132.250, 185.000], ["M9", 132.250, 187.000], ["M9", 132.250, 189.000], ["M9", 132.250, 191.000], ["M9", 132.250, 193.000], ["M9", 194.750, 27.000], ["M9", 194.750, 29.000], ["M9", 194.750, 31.000], ["M9", 194.750, 33.000], ["M9", 194.750, 35.000], ["M9", 194.750, 37.000], ["M9", 194.750, 39.000], ["M9", 194.750, 41.000], ["M9", 194.750, 43.000], ["M9", 188.500, 27.000], ["M9", 188.500, 29.000], ["M9", 188.500, 31.000], ["M9", 188.500, 33.000], ["M9", 188.500, 35.000], ["M9", 188.500, 37.000], ["M9", 188.500, 39.000], ["M9", 188.500, 41.000], ["M9", 188.500, 43.000], ["M9", 182.250, 27.000], ["M9", 182.250, 29.000], ["M9", 182.250, 31.000], ["M9", 182.250, 33.000], ["M9", 182.250, 35.000], ["M9", 182.250, 37.000], ["M9", 182.250, 39.000], ["M9", 182.250, 41.000], ["M9", 182.250, 43.000], ["M9", 194.750, 77.000], ["M9", 194.750, 79.000], ["M9", 194.750, 81.000], ["M9", 194.750, 83.000], ["M9", 194.750, 85.000], ["M9", 194.750, 87.000], ["M9", 194.750, 89.000], ["M9", 194.750, 91.000], ["M9", 194.750, 93.000], ["M9", 188.500, 77.000], ["M9", 188.500, 79.000], ["M9", 188.500, 81.000], ["M9", 188.500, 83.000], ["M9", 188.500, 85.000], ["M9", 188.500, 87.000], ["M9", 188.500, 89.000], ["M9", 188.500, 91.000], ["M9", 188.500, 93.000], ["M9", 182.250, 77.000], ["M9", 182.250, 79.000], ["M9", 182.250, 81.000], ["M9", 182.250, 83.000], ["M9", 182.250, 85.000], ["M9", 182.250, 87.000], ["M9", 182.250, 89.000], ["M9", 182.250, 91.000], ["M9", 182.250, 93.000], ["M9", 194.750, 127.000], ["M9", 194.750, 129.000], ["M9", 194.750, 131.000], ["M9", 194.750, 133.000], ["M9", 194.750, 135.000], ["M9", 194.750, 137.000], ["M9", 194.750, 139.000], ["M9", 194.750, 141.000], ["M9", 194.750, 143.000], ["M9", 188.500, 127.000], ["M9", 188.500, 129.000], ["M9", 188.500, 131.000], ["M9", 188.500, 133.000], ["M9", 188.500, 135.000], ["M9", 188.500, 137.000], ["M9", 188.500, 139.000], ["M9", 188.500, 141.000], ["M9", 188.500, 143.000], ["M9", 182.250, 127.000], ["M9", 182.250, 129.000], ["M9", 182.250, 131.000], ["M9", 182.250, 133.000], ["M9", 182.250, 135.000], ["M9", 182.250, 137.000], ["M9", 182.250, 139.000], ["M9", 182.250, 141.000], ["M9", 182.250, 143.000], ["M9", 194.750, 177.000], ["M9", 194.750, 179.000], ["M9", 194.750, 181.000], ["M9", 194.750, 183.000], ["M9", 194.750, 185.000], ["M9", 194.750, 187.000], ["M9", 194.750, 189.000], ["M9", 194.750, 191.000], ["M9", 194.750, 193.000], ["M9", 188.500, 177.000], ["M9", 188.500, 179.000], ["M9", 188.500, 181.000], ["M9", 188.500, 183.000], ["M9", 188.500, 185.000], ["M9", 188.500, 187.000], ["M9", 188.500, 189.000], ["M9", 188.500, 191.000], ["M9", 188.500, 193.000], ["M9", 182.250, 177.000], ["M9", 182.250, 179.000], ["M9", 182.250, 181.000], ["M9", 182.250, 183.000], ["M9", 182.250, 185.000], ["M9", 182.250, 187.000], ["M9", 182.250, 189.000], ["M9", 182.250, 191.000], ["M9", 182.250, 193.000], ["M9", 244.750, 27.000], ["M9", 244.750, 29.000], ["M9", 244.750, 31.000], ["M9", 244.750, 33.000], ["M9", 244.750, 35.000], ["M9", 244.750, 37.000], ["M9", 244.750, 39.000], ["M9", 244.750, 41.000], ["M9", 244.750, 43.000], ["M9", 238.500, 27.000], ["M9", 238.500, 29.000], ["M9", 238.500, 31.000], ["M9", 238.500, 33.000], ["M9", 238.500, 35.000], ["M9", 238.500, 37.000], ["M9", 238.500, 39.000], ["M9", 238.500, 41.000], ["M9", 238.500, 43.000], ["M9", 232.250, 27.000], ["M9", 232.250, 29.000], ["M9", 232.250, 31.000], ["M9", 232.250, 33.000], ["M9", 232.250, 35.000], ["M9", 232.250, 37.000], ["M9", 232.250, 39.000], ["M9", 232.250, 41.000], ["M9", 232.250, 43.000], ["M9", 244.750, 77.000], ["M9", 244.750, 79.000], ["M9", 244.750, 81.000], ["M9", 244.750, 83.000], ["M9", 244.750, 85.000], ["M9", 244.750, 87.000], ["M9", 244.750, 89.000], ["M9", 244.750, 91.000], ["M9", 244.750, 93.000], ["M9", 238.500, 77.000], ["M9", 238.500, 79.000], ["M9", 238.500, 81.000], ["M9", 238.500, 83.000], ["M9", 238.500, 85.000], ["M9", 238.500, 87.000], ["M9", 238.500, 89.000], ["M9", 238.500, 91.000], ["M9", 238.500, 93.000], ["M9", 232.250, 77.000], ["M9", 232.250, 79.000], ["M9", 232.250, 81.000], ["M9", 232.250, 83.000], ["M9", 232.250, 85.000], ["M9", 232.250, 87.000], ["M9", 232.250, 89.000], ["M9", 232.250, 91.000], ["M9", 232.250, 93.000], ["M9", 244.750, 127.000], ["M9", 244.750, 129.000], ["M9", 244.750, 131.000], ["M9", 244.750, 133.000], ["M9", 244.750, 135.000], ["M9", 244.750, 137.000], ["M9", 244.750, 139.000], ["M9", 244.750, 141.000], ["M9", 244.750, 143.000], ["M9", 238.500, 127.000], ["M9", 238.500, 129.000], ["M9", 238.500, 131.000], ["M9", 238.500, 133.000], ["M9", 238.500, 135.000], ["M9", 238.500, 137.000], ["M9", 238.500, 139.000], ["M9", 238.500, 141.000], ["M9", 238.500, 143.000], ["M9", 232.250, 127.000], ["M9", 232.250, 129.000], ["M9", 232.250, 131.000], ["M9", 232.250, 133.000], ["M9", 232.250, 135.000], ["M9", 232.250, 137.000], ["M9", 232.250, 139.000], ["M9", 232.250, 141.000], ["M9", 232.250, 143.000], ["M9", 244.750, 177.000], ["M9", 244.750, 179.000], ["M9", 244.750, 181.000], ["M9", 244.750, 183.000], ["M9", 244.750, 185.000], ["M9", 244.750, 187.000], ["M9", 244.750, 189.000], ["M9", 244.750, 191.000], ["M9", 244.750, 193.000], ["M9", 238.500, 177.000], ["M9", 238.500, 179.000], ["M9", 238.500, 181.000], ["M9", 238.500, 183.000], ["M9", 238.500, 185.000], ["M9", 238.500, 187.000], ["M9", 238.500, 189.000], ["M9", 238.500, 191.000], ["M9", 238.500, 193.000], ["M9", 232.250, 177.000], ["M9", 232.250, 179.000], ["M9", 232.250, 181.000], ["M9", 232.250, 183.000], ["M9", 232.250, 185.000], ["M9", 232.250, 187.000], ["M9", 232.250, 189.000], ["M9", 232.250, 191.000], ["M9", 232.250, 193.000], ["M9", 294.750, 27.000], ["M9", 294.750, 29.000], ["M9", 294.750, 31.000], ["M9", 294.750, 33.000], ["M9", 294.750, 35.000], ["M9", 294.750, 37.000], ["M9", 294.750, 39.000], ["M9", 294.750, 41.000], ["M9", 294.750, 43.000], ["M9", 288.500, 27.000], ["M9", 288.500, 29.000], ["M9", 288.500, 31.000], ["M9", 288.500, 33.000], ["M9", 288.500, 35.000], ["M9", 288.500, 37.000], ["M9", 288.500, 39.000], ["M9", 288.500, 41.000], ["M9", 288.500, 43.000], ["M9", 282.250, 27.000], ["M9", 282.250, 29.000], ["M9", 282.250, 31.000], ["M9", 282.250, 33.000], ["M9", 282.250, 35.000], ["M9", 282.250, 37.000], ["M9", 282.250, 39.000], ["M9", 282.250, 41.000], ["M9", 282.250, 43.000], ["M9", 294.750, 77.000], ["M9", 294.750, 79.000], ["M9", 294.750, 81.000], ["M9", 294.750, 83.000], ["M9", 294.750, 85.000], ["M9", 294.750, 87.000], ["M9", 294.750, 89.000], ["M9", 294.750, 91.000], ["M9", 294.750, 93.000], ["M9", 288.500, 77.000], ["M9", 288.500, 79.000], ["M9", 288.500, 81.000], ["M9", 288.500, 83.000], ["M9", 288.500, 85.000], ["M9", 288.500, 87.000], ["M9", 288.500, 89.000], ["M9", 288.500, 91.000], ["M9", 288.500, 93.000], ["M9", 282.250, 77.000], ["M9", 282.250, 79.000], ["M9", 282.250, 81.000], ["M9", 282.250, 83.000], ["M9", 282.250, 85.000], ["M9", 282.250, 87.000], ["M9", 282.250, 89.000], ["M9", 282.250, 91.000], ["M9", 282.250, 93.000], ["M9", 294.750, 127.000], ["M9", 294.750, 129.000], ["M9", 294.750, 131.000], ["M9", 294.750, 133.000], ["M9", 294.750, 135.000], ["M9", 294.750, 137.000], ["M9", 294.750, 139.000], ["M9", 294.750, 141.000], ["M9", 294.750, 143.000], ["M9", 288.500, 127.000], ["M9", 288.500, 129.000], ["M9", 288.500, 131.000], ["M9", 288.500, 133.000], ["M9", 288.500, 135.000], ["M9", 288.500, 137.000], ["M9", 288.500, 139.000], ["M9", 288.500, 141.000], ["M9", 288.500, 143.000], ["M9", 282.250, 127.000], ["M9", 282.250, 129.000], ["M9", 282.250, 131.000], ["M9", 282.250, 133.000], ["M9", 282.250, 135.000], ["M9", 282.250, 137.000], ["M9", 282.250, 139.000], ["M9", 282.250, 141.000], ["M9", 282.250, 143.000], ["M9", 294.750, 177.000], ["M9", 294.750, 179.000], ["M9", 294.750, 181.000], ["M9", 294.750, 183.000], ["M9", 294.750, 185.000], ["M9", 294.750, 187.000], ["M9", 294.750, 189.000], ["M9", 294.750, 191.000], ["M9", 294.750, 193.000], ["M9", 288.500, 177.000], ["M9", 288.500, 179.000], ["M9", 288.500, 181.000], ["M9", 288.500, 183.000], ["M9", 288.500, 185.000], ["M9", 288.500, 187.000], ["M9", 288.500, 189.000], ["M9", 288.500, 191.000], ["M9", 288.500, 193.000], ["M9", 282.250, 177.000], ["M9", 282.250, 179.000], ["M9", 282.250, 181.000], ["M9", 282.250, 183.000], ["M9", 282.250, 185.000], ["M9", 282.250, 187.000], ["M9", 282.250, 189.000], ["M9", 282.250, 191.000], ["M9", 282.250, 193.000]]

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
