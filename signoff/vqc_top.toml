include = "signoff/vqc_top.limits.toml"
design = "design.json"

[files]
synth = "build/synth/vqc_top/vqc_top.v"
def = "build/flow/vqc_top/final/vqc_top.def"
gds = "build/flow/vqc_top/results/asap7/vqc_top/base/6_final.gds"

# POWER
# One bump array at 50 um over the whole top, VDD and VSS in a checkerboard. Each bump feeds its
# rail at points 2 um apart along the M9 straps of its rail under the 16 um pad, as flow/vqc_top/bumps.tcl
# writes them from the grid (make power-top compares them).
[power]
sources.VDD = [["M9", 22.750, 1.485], ["M9", 22.750, 3.485], ["M9", 22.750, 5.485], ["M9", 22.750, 7.485], ["M9", 22.750, 9.485], ["M9", 22.750, 11.485], ["M9", 22.750, 13.485], ["M9", 22.750, 15.485], ["M9", 22.750, 17.485], ["M9", 16.500, 1.485], ["M9", 16.500, 3.485], ["M9", 16.500, 5.485], ["M9", 16.500, 7.485], ["M9", 16.500, 9.485], ["M9", 16.500, 11.485], ["M9", 16.500, 13.485], ["M9", 16.500, 15.485], ["M9", 16.500, 17.485], ["M9", 10.250, 1.485], ["M9", 10.250, 3.485], ["M9", 10.250, 5.485], ["M9", 10.250, 7.485], ["M9", 10.250, 9.485], ["M9", 10.250, 11.485], ["M9", 10.250, 13.485], ["M9", 10.250, 15.485], ["M9", 10.250, 17.485], ["M9", 22.750, 101.485], ["M9", 22.750, 103.485], ["M9", 22.750, 105.485], ["M9", 22.750, 107.485], ["M9", 22.750, 109.485], ["M9", 22.750, 111.485], ["M9", 22.750, 113.485], ["M9", 22.750, 115.485], ["M9", 22.750, 117.485], ["M9", 16.500, 101.485], ["M9", 16.500, 103.485], ["M9", 16.500, 105.485], ["M9", 16.500, 107.485], ["M9", 16.500, 109.485], ["M9", 16.500, 111.485], ["M9", 16.500, 113.485], ["M9", 16.500, 115.485], ["M9", 16.500, 117.485], ["M9", 10.250, 101.485], ["M9", 10.250, 103.485], ["M9", 10.250, 105.485], ["M9", 10.250, 107.485], ["M9", 10.250, 109.485], ["M9", 10.250, 111.485], ["M9", 10.250, 113.485], ["M9", 10.250, 115.485], ["M9", 10.250, 117.485], ["M9", 22.750, 201.485], ["M9", 22.750, 203.485], ["M9", 22.750, 205.485], ["M9", 22.750, 207.485], ["M9", 22.750, 209.485], ["M9", 22.750, 211.485], ["M9", 22.750, 213.485], ["M9", 22.750, 215.485], ["M9", 22.750, 217.485], ["M9", 16.500, 201.485], ["M9", 16.500, 203.485], ["M9", 16.500, 205.485], ["M9", 16.500, 207.485], ["M9", 16.500, 209.485], ["M9", 16.500, 211.485], ["M9", 16.500, 213.485], ["M9", 16.500, 215.485], ["M9", 16.500, 217.485], ["M9", 10.250, 201.485], ["M9", 10.250, 203.485], ["M9", 10.250, 205.485], ["M9", 10.250, 207.485], ["M9", 10.250, 209.485], ["M9", 10.250, 211.485], ["M9", 10.250, 213.485], ["M9", 10.250, 215.485], ["M9", 10.250, 217.485], ["M9", 72.750, 51.485], ["M9", 72.750, 53.485], ["M9", 72.750, 55.485], ["M9", 72.750, 57.485], ["M9", 72.750, 59.485], ["M9", 72.750, 61.485], ["M9", 72.750, 63.485], ["M9", 72.750, 65.485], ["M9", 72.750, 67.485], ["M9", 66.500, 51.485], ["M9", 66.500, 53.485], ["M9", 66.500, 55.485], ["M9", 66.500, 57.485], ["M9", 66.500, 59.485], ["M9", 66.500, 61.485], ["M9", 66.500, 63.485], ["M9", 66.500, 65.485], ["M9", 66.500, 67.485], ["M9", 60.250, 51.485], ["M9", 60.250, 53.485], ["M9", 60.250, 55.485], ["M9", 60.250, 57.485], ["M9", 60.250, 59.485], ["M9", 60.250, 61.485], ["M9", 60.250, 63.485], ["M9", 60.250, 65.485], ["M9", 60.250, 67.485], ["M9", 72.750, 151.485], ["M9", 72.750, 153.485], ["M9", 72.750, 155.485], ["M9", 72.750, 157.485], ["M9", 72.750, 159.485], ["M9", 72.750, 161.485], ["M9", 72.750, 163.485], ["M9", 72.750, 165.485], ["M9", 72.750, 167.485], ["M9", 66.500, 151.485], ["M9", 66.500, 153.485], ["M9", 66.500, 155.485], ["M9", 66.500, 157.485], ["M9", 66.500, 159.485], ["M9", 66.500, 161.485], ["M9", 66.500, 163.485], ["M9", 66.500, 165.485], ["M9", 66.500, 167.485], ["M9", 60.250, 151.485], ["M9", 60.250, 153.485], ["M9", 60.250, 155.485], ["M9", 60.250, 157.485], ["M9", 60.250, 159.485], ["M9", 60.250, 161.485], ["M9", 60.250, 163.485], ["M9", 60.250, 165.485], ["M9", 60.250, 167.485], ["M9", 122.750, 1.485], ["M9", 122.750, 3.485], ["M9", 122.750, 5.485], ["M9", 122.750, 7.485], ["M9", 122.750, 9.485], ["M9", 122.750, 11.485], ["M9", 122.750, 13.485], ["M9", 122.750, 15.485], ["M9", 122.750, 17.485], ["M9", 116.500, 1.485], ["M9", 116.500, 3.485], ["M9", 116.500, 5.485], ["M9", 116.500, 7.485], ["M9", 116.500, 9.485], ["M9", 116.500, 11.485], ["M9", 116.500, 13.485], ["M9", 116.500, 15.485], ["M9", 116.500, 17.485], ["M9", 110.250, 1.485], ["M9", 110.250, 3.485], ["M9", 110.250, 5.485], ["M9", 110.250, 7.485], ["M9", 110.250, 9.485], ["M9", 110.250, 11.485], ["M9", 110.250, 13.485], ["M9", 110.250, 15.485], ["M9", 110.250, 17.485], ["M9", 122.750, 101.485], ["M9", 122.750, 103.485], ["M9", 122.750, 105.485], ["M9", 122.750, 107.485], ["M9", 122.750, 109.485], ["M9", 122.750, 111.485], ["M9", 122.750, 113.485], ["M9", 122.750, 115.485], ["M9", 122.750, 117.485], ["M9", 116.500, 101.485], ["M9", 116.500, 103.485], ["M9", 116.500, 105.485], ["M9", 116.500, 107.485], ["M9", 116.500, 109.485], ["M9", 116.500, 111.485], ["M9", 116.500, 113.485], ["M9", 116.500, 115.485], ["M9", 116.500, 117.485], ["M9", 110.250, 101.485], ["M9", 110.250, 103.485], ["M9", 110.250, 105.485], ["M9", 110.250, 107.485], ["M9", 110.250, 109.485], ["M9", 110.250, 111.485], ["M9", 110.250, 113.485], ["M9", 110.250, 115.485], ["M9", 110.250, 117.485], ["M9", 122.750, 201.485], ["M9", 122.750, 203.485], ["M9", 122.750, 205.485], ["M9", 122.750, 207.485], ["M9", 122.750, 209.485], ["M9", 122.750, 211.485], ["M9", 122.750, 213.485], ["M9", 122.750, 215.485], ["M9", 122.750, 217.485], ["M9", 116.500, 201.485], ["M9", 116.500, 203.485], ["M9", 116.500, 205.485], ["M9", 116.500, 207.485], ["M9", 116.500, 209.485], ["M9", 116.500, 211.485], ["M9", 116.500, 213.485], ["M9", 116.500, 215.485], ["M9", 116.500, 217.485], ["M9", 110.250, 201.485], ["M9", 110.250, 203.485], ["M9", 110.250, 205.485], ["M9", 110.250, 207.485], ["M9", 110.250, 209.485], ["M9", 110.250, 211.485], ["M9", 110.250, 213.485], ["M9", 110.250, 215.485], ["M9", 110.250, 217.485], ["M9", 172.750, 51.485], ["M9", 172.750, 53.485], ["M9", 172.750, 55.485], ["M9", 172.750, 57.485], ["M9", 172.750, 59.485], ["M9", 172.750, 61.485], ["M9", 172.750, 63.485], ["M9", 172.750, 65.485], ["M9", 172.750, 67.485], ["M9", 166.500, 51.485], ["M9", 166.500, 53.485], ["M9", 166.500, 55.485], ["M9", 166.500, 57.485], ["M9", 166.500, 59.485], ["M9", 166.500, 61.485], ["M9", 166.500, 63.485], ["M9", 166.500, 65.485], ["M9", 166.500, 67.485], ["M9", 160.250, 51.485], ["M9", 160.250, 53.485], ["M9", 160.250, 55.485], ["M9", 160.250, 57.485], ["M9", 160.250, 59.485], ["M9", 160.250, 61.485], ["M9", 160.250, 63.485], ["M9", 160.250, 65.485], ["M9", 160.250, 67.485], ["M9", 172.750, 151.485], ["M9", 172.750, 153.485], ["M9", 172.750, 155.485], ["M9", 172.750, 157.485], ["M9", 172.750, 159.485], ["M9", 172.750, 161.485], ["M9", 172.750, 163.485], ["M9", 172.750, 165.485], ["M9", 172.750, 167.485], ["M9", 166.500, 151.485], ["M9", 166.500, 153.485], ["M9", 166.500, 155.485], ["M9", 166.500, 157.485], ["M9", 166.500, 159.485], ["M9", 166.500, 161.485], ["M9", 166.500, 163.485], ["M9", 166.500, 165.485], ["M9", 166.500, 167.485], ["M9", 160.250, 151.485], ["M9", 160.250, 153.485], ["M9", 160.250, 155.485], ["M9", 160.250, 157.485], ["M9", 160.250, 159.485], ["M9", 160.250, 161.485], ["M9", 160.250, 163.485], ["M9", 160.250, 165.485], ["M9", 160.250, 167.485], ["M9", 222.750, 1.485], ["M9", 222.750, 3.485], ["M9", 222.750, 5.485], ["M9", 222.750, 7.485], ["M9", 222.750, 9.485], ["M9", 222.750, 11.485], ["M9", 222.750, 13.485], ["M9", 222.750, 15.485], ["M9", 222.750, 17.485], ["M9", 216.500, 1.485], ["M9", 216.500, 3.485], ["M9", 216.500, 5.485], ["M9", 216.500, 7.485], ["M9", 216.500, 9.485], ["M9", 216.500, 11.485], ["M9", 216.500, 13.485], ["M9", 216.500, 15.485], ["M9", 216.500, 17.485], ["M9", 210.250, 1.485], ["M9", 210.250, 3.485], ["M9", 210.250, 5.485], ["M9", 210.250, 7.485], ["M9", 210.250, 9.485], ["M9", 210.250, 11.485], ["M9", 210.250, 13.485], ["M9", 210.250, 15.485], ["M9", 210.250, 17.485], ["M9", 222.750, 101.485], ["M9", 222.750, 103.485], ["M9", 222.750, 105.485], ["M9", 222.750, 107.485], ["M9", 222.750, 109.485], ["M9", 222.750, 111.485], ["M9", 222.750, 113.485], ["M9", 222.750, 115.485], ["M9", 222.750, 117.485], ["M9", 216.500, 101.485], ["M9", 216.500, 103.485], ["M9", 216.500, 105.485], ["M9", 216.500, 107.485], ["M9", 216.500, 109.485], ["M9", 216.500, 111.485], ["M9", 216.500, 113.485], ["M9", 216.500, 115.485], ["M9", 216.500, 117.485], ["M9", 210.250, 101.485], ["M9", 210.250, 103.485], ["M9", 210.250, 105.485], ["M9", 210.250, 107.485], ["M9", 210.250, 109.485], ["M9", 210.250, 111.485], ["M9", 210.250, 113.485], ["M9", 210.250, 115.485], ["M9", 210.250, 117.485], ["M9", 222.750, 201.485], ["M9", 222.750, 203.485], ["M9", 222.750, 205.485], ["M9", 222.750, 207.485], ["M9", 222.750, 209.485], ["M9", 222.750, 211.485], ["M9", 222.750, 213.485], ["M9", 222.750, 215.485], ["M9", 222.750, 217.485], ["M9", 216.500, 201.485], ["M9", 216.500, 203.485], ["M9", 216.500, 205.485], ["M9", 216.500, 207.485], ["M9", 216.500, 209.485], ["M9", 216.500, 211.485], ["M9", 216.500, 213.485], ["M9", 216.500, 215.485], ["M9", 216.500, 217.485], ["M9", 210.250, 201.485], ["M9", 210.250, 203.485], ["M9", 210.250, 205.485], ["M9", 210.250, 207.485], ["M9", 210.250, 209.485], ["M9", 210.250, 211.485], ["M9", 210.250, 213.485], ["M9", 210.250, 215.485], ["M9", 210.250, 217.485], ["M9", 272.750, 51.485], ["M9", 272.750, 53.485], ["M9", 272.750, 55.485], ["M9", 272.750, 57.485], ["M9", 272.750, 59.485], ["M9", 272.750, 61.485], ["M9", 272.750, 63.485], ["M9", 272.750, 65.485], ["M9", 272.750, 67.485], ["M9", 266.500, 51.485], ["M9", 266.500, 53.485], ["M9", 266.500, 55.485], ["M9", 266.500, 57.485], ["M9", 266.500, 59.485], ["M9", 266.500, 61.485], ["M9", 266.500, 63.485], ["M9", 266.500, 65.485], ["M9", 266.500, 67.485], ["M9", 260.250, 51.485], ["M9", 260.250, 53.485], ["M9", 260.250, 55.485], ["M9", 260.250, 57.485], ["M9", 260.250, 59.485], ["M9", 260.250, 61.485], ["M9", 260.250, 63.485], ["M9", 260.250, 65.485], ["M9", 260.250, 67.485], ["M9", 272.750, 151.485], ["M9", 272.750, 153.485], ["M9", 272.750, 155.485], ["M9", 272.750, 157.485], ["M9", 272.750, 159.485], ["M9", 272.750, 161.485], ["M9", 272.750, 163.485], ["M9", 272.750, 165.485], ["M9", 272.750, 167.485], ["M9", 266.500, 151.485], ["M9", 266.500, 153.485], ["M9", 266.500, 155.485], ["M9", 266.500, 157.485], ["M9", 266.500, 159.485], ["M9", 266.500, 161.485], ["M9", 266.500, 163.485], ["M9", 266.500, 165.485], ["M9", 266.500, 167.485], ["M9", 260.250, 151.485], ["M9", 260.250, 153.485], ["M9", 260.250, 155.485], ["M9", 260.250, 157.485], ["M9", 260.250, 159.485], ["M9", 260.250, 161.485], ["M9", 260.250, 163.485], ["M9", 260.250, 165.485], ["M9", 260.250, 167.485], ["M9", 322.750, 1.485], ["M9", 322.750, 3.485], ["M9", 322.750, 5.485], ["M9", 322.750, 7.485], ["M9", 322.750, 9.485], ["M9", 322.750, 11.485], ["M9", 322.750, 13.485], ["M9", 322.750, 15.485], ["M9", 322.750, 17.485], ["M9", 316.500, 1.485], ["M9", 316.500, 3.485], ["M9", 316.500, 5.485], ["M9", 316.500, 7.485], ["M9", 316.500, 9.485], ["M9", 316.500, 11.485], ["M9", 316.500, 13.485], ["M9", 316.500, 15.485], ["M9", 316.500, 17.485], ["M9", 310.250, 1.485], ["M9", 310.250, 3.485], ["M9", 310.250, 5.485], ["M9", 310.250, 7.485], ["M9", 310.250, 9.485], ["M9", 310.250, 11.485], ["M9", 310.250, 13.485], ["M9", 310.250, 15.485], ["M9", 310.250, 17.485], ["M9", 322.750, 101.485], ["M9", 322.750, 103.485], ["M9", 322.750, 105.485], ["M9", 322.750, 107.485], ["M9", 322.750, 109.485], ["M9", 322.750, 111.485], ["M9", 322.750, 113.485], ["M9", 322.750, 115.485], ["M9", 322.750, 117.485], ["M9", 316.500, 101.485], ["M9", 316.500, 103.485], ["M9", 316.500, 105.485], ["M9", 316.500, 107.485], ["M9", 316.500, 109.485], ["M9", 316.500, 111.485], ["M9", 316.500, 113.485], ["M9", 316.500, 115.485], ["M9", 316.500, 117.485], ["M9", 310.250, 101.485], ["M9", 310.250, 103.485], ["M9", 310.250, 105.485], ["M9", 310.250, 107.485], ["M9", 310.250, 109.485], ["M9", 310.250, 111.485], ["M9", 310.250, 113.485], ["M9", 310.250, 115.485], ["M9", 310.250, 117.485], ["M9", 322.750, 201.485], ["M9", 322.750, 203.485], ["M9", 322.750, 205.485], ["M9", 322.750, 207.485], ["M9", 322.750, 209.485], ["M9", 322.750, 211.485], ["M9", 322.750, 213.485], ["M9", 322.750, 215.485], ["M9", 322.750, 217.485], ["M9", 316.500, 201.485], ["M9", 316.500, 203.485], ["M9", 316.500, 205.485], ["M9", 316.500, 207.485], ["M9", 316.500, 209.485], ["M9", 316.500, 211.485], ["M9", 316.500, 213.485], ["M9", 316.500, 215.485], ["M9", 316.500, 217.485], ["M9", 310.250, 201.485], ["M9", 310.250, 203.485], ["M9", 310.250, 205.485], ["M9", 310.250, 207.485], ["M9", 310.250, 209.485], ["M9", 310.250, 211.485], ["M9", 310.250, 213.485], ["M9", 310.250, 215.485], ["M9", 310.250, 217.485]]
sources.VSS = [["M9", 19.750, 51.485], ["M9", 19.750, 53.485], ["M9", 19.750, 55.485], ["M9", 19.750, 57.485], ["M9", 19.750, 59.485], ["M9", 19.750, 61.485], ["M9", 19.750, 63.485], ["M9", 19.750, 65.485], ["M9", 19.750, 67.485], ["M9", 13.500, 51.485], ["M9", 13.500, 53.485], ["M9", 13.500, 55.485], ["M9", 13.500, 57.485], ["M9", 13.500, 59.485], ["M9", 13.500, 61.485], ["M9", 13.500, 63.485], ["M9", 13.500, 65.485], ["M9", 13.500, 67.485], ["M9", 7.250, 51.485], ["M9", 7.250, 53.485], ["M9", 7.250, 55.485], ["M9", 7.250, 57.485], ["M9", 7.250, 59.485], ["M9", 7.250, 61.485], ["M9", 7.250, 63.485], ["M9", 7.250, 65.485], ["M9", 7.250, 67.485], ["M9", 19.750, 151.485], ["M9", 19.750, 153.485], ["M9", 19.750, 155.485], ["M9", 19.750, 157.485], ["M9", 19.750, 159.485], ["M9", 19.750, 161.485], ["M9", 19.750, 163.485], ["M9", 19.750, 165.485], ["M9", 19.750, 167.485], ["M9", 13.500, 151.485], ["M9", 13.500, 153.485], ["M9", 13.500, 155.485], ["M9", 13.500, 157.485], ["M9", 13.500, 159.485], ["M9", 13.500, 161.485], ["M9", 13.500, 163.485], ["M9", 13.500, 165.485], ["M9", 13.500, 167.485], ["M9", 7.250, 151.485], ["M9", 7.250, 153.485], ["M9", 7.250, 155.485], ["M9", 7.250, 157.485], ["M9", 7.250, 159.485], ["M9", 7.250, 161.485], ["M9", 7.250, 163.485], ["M9", 7.250, 165.485], ["M9", 7.250, 167.485], ["M9", 69.750, 1.485], ["M9", 69.750, 3.485], ["M9", 69.750, 5.485], ["M9", 69.750, 7.485], ["M9", 69.750, 9.485], ["M9", 69.750, 11.485], ["M9", 69.750, 13.485], ["M9", 69.750, 15.485], ["M9", 69.750, 17.485], ["M9", 63.500, 1.485], ["M9", 63.500, 3.485], ["M9", 63.500, 5.485], ["M9", 63.500, 7.485], ["M9", 63.500, 9.485], ["M9", 63.500, 11.485], ["M9", 63.500, 13.485], ["M9", 63.500, 15.485], ["M9", 63.500, 17.485], ["M9", 57.250, 1.485], ["M9", 57.250, 3.485], ["M9", 57.250, 5.485], ["M9", 57.250, 7.485], ["M9", 57.250, 9.485], ["M9", 57.250, 11.485], ["M9", 57.250, 13.485], ["M9", 57.250, 15.485], ["M9", 57.250, 17.485], ["M9", 69.750, 101.485], ["M9", 69.750, 103.485], ["M9", 69.750, 105.485], ["M9", 69.750, 107.485], ["M9", 69.750, 109.485], ["M9", 69.750, 111.485], ["M9", 69.750, 113.485], ["M9", 69.750, 115.485], ["M9", 69.750, 117.485], ["M9", 63.500, 101.485], ["M9", 63.500, 103.485], ["M9", 63.500, 105.485], ["M9", 63.500, 107.485], ["M9", 63.500, 109.485], ["M9", 63.500, 111.485], ["M9", 63.500, 113.485], ["M9", 63.500, 115.485], ["M9", 63.500, 117.485], ["M9", 57.250, 101.485], ["M9", 57.250, 103.485], ["M9", 57.250, 105.485], ["M9", 57.250, 107.485], ["M9", 57.250, 109.485], ["M9", 57.250, 111.485], ["M9", 57.250, 113.485], ["M9", 57.250, 115.485], ["M9", 57.250, 117.485], ["M9", 69.750, 201.485], ["M9", 69.750, 203.485], ["M9", 69.750, 205.485], ["M9", 69.750, 207.485], ["M9", 69.750, 209.485], ["M9", 69.750, 211.485], ["M9", 69.750, 213.485], ["M9", 69.750, 215.485], ["M9", 69.750, 217.485], ["M9", 63.500, 201.485], ["M9", 63.500, 203.485], ["M9", 63.500, 205.485], ["M9", 63.500, 207.485], ["M9", 63.500, 209.485], ["M9", 63.500, 211.485], ["M9", 63.500, 213.485], ["M9", 63.500, 215.485], ["M9", 63.500, 217.485], ["M9", 57.250, 201.485], ["M9", 57.250, 203.485], ["M9", 57.250, 205.485], ["M9", 57.250, 207.485], ["M9", 57.250, 209.485], ["M9", 57.250, 211.485], ["M9", 57.250, 213.485], ["M9", 57.250, 215.485], ["M9", 57.250, 217.485], ["M9", 119.750, 51.485], ["M9", 119.750, 53.485], ["M9", 119.750, 55.485], ["M9", 119.750, 57.485], ["M9", 119.750, 59.485], ["M9", 119.750, 61.485], ["M9", 119.750, 63.485], ["M9", 119.750, 65.485], ["M9", 119.750, 67.485], ["M9", 113.500, 51.485], ["M9", 113.500, 53.485], ["M9", 113.500, 55.485], ["M9", 113.500, 57.485], ["M9", 113.500, 59.485], ["M9", 113.500, 61.485], ["M9", 113.500, 63.485], ["M9", 113.500, 65.485], ["M9", 113.500, 67.485], ["M9", 107.250, 51.485], ["M9", 107.250, 53.485], ["M9", 107.250, 55.485], ["M9", 107.250, 57.485], ["M9", 107.250, 59.485], ["M9", 107.250, 61.485], ["M9", 107.250, 63.485], ["M9", 107.250, 65.485], ["M9", 107.250, 67.485], ["M9", 119.750, 151.485], ["M9", 119.750, 153.485], ["M9", 119.750, 155.485], ["M9", 119.750, 157.485], ["M9", 119.750, 159.485], ["M9", 119.750, 161.485], ["M9", 119.750, 163.485], ["M9", 119.750, 165.485], ["M9", 119.750, 167.485], ["M9", 113.500, 151.485], ["M9", 113.500, 153.485], ["M9", 113.500, 155.485], ["M9", 113.500, 157.485], ["M9", 113.500, 159.485], ["M9", 113.500, 161.485], ["M9", 113.500, 163.485], ["M9", 113.500, 165.485], ["M9", 113.500, 167.485], ["M9", 107.250, 151.485], ["M9", 107.250, 153.485], ["M9", 107.250, 155.485], ["M9", 107.250, 157.485], ["M9", 107.250, 159.485], ["M9", 107.250, 161.485], ["M9", 107.250, 163.485], ["M9", 107.250, 165.485], ["M9", 107.250, 167.485], ["M9", 169.750, 1.485], ["M9", 169.750, 3.485], ["M9", 169.750, 5.485], ["M9", 169.750, 7.485], ["M9", 169.750, 9.485], ["M9", 169.750, 11.485], ["M9", 169.750, 13.485], ["M9", 169.750, 15.485], ["M9", 169.750, 17.485], ["M9", 163.500, 1.485], ["M9", 163.500, 3.485], ["M9", 163.500, 5.485], ["M9", 163.500, 7.485], ["M9", 163.500, 9.485], ["M9", 163.500, 11.485], ["M9", 163.500, 13.485], ["M9", 163.500, 15.485], ["M9", 163.500, 17.485], ["M9", 157.250, 1.485], ["M9", 157.250, 3.485], ["M9", 157.250, 5.485], ["M9", 157.250, 7.485], ["M9", 157.250, 9.485], ["M9", 157.250, 11.485], ["M9", 157.250, 13.485], ["M9", 157.250, 15.485], ["M9", 157.250, 17.485], ["M9", 169.750, 101.485], ["M9", 169.750, 103.485], ["M9", 169.750, 105.485], ["M9", 169.750, 107.485], ["M9", 169.750, 109.485], ["M9", 169.750, 111.485], ["M9", 169.750, 113.485], ["M9", 169.750, 115.485], ["M9", 169.750, 117.485], ["M9", 163.500, 101.485], ["M9", 163.500, 103.485], ["M9", 163.500, 105.485], ["M9", 163.500, 107.485], ["M9", 163.500, 109.485], ["M9", 163.500, 111.485], ["M9", 163.500, 113.485], ["M9", 163.500, 115.485], ["M9", 163.500, 117.485], ["M9", 157.250, 101.485], ["M9", 157.250, 103.485], ["M9", 157.250, 105.485], ["M9", 157.250, 107.485], ["M9", 157.250, 109.485], ["M9", 157.250, 111.485], ["M9", 157.250, 113.485], ["M9", 157.250, 115.485], ["M9", 157.250, 117.485], ["M9", 169.750, 201.485], ["M9", 169.750, 203.485], ["M9", 169.750, 205.485], ["M9", 169.750, 207.485], ["M9", 169.750, 209.485], ["M9", 169.750, 211.485], ["M9", 169.750, 213.485], ["M9", 169.750, 215.485], ["M9", 169.750, 217.485], ["M9", 163.500, 201.485], ["M9", 163.500, 203.485], ["M9", 163.500, 205.485], ["M9", 163.500, 207.485], ["M9", 163.500, 209.485], ["M9", 163.500, 211.485], ["M9", 163.500, 213.485], ["M9", 163.500, 215.485], ["M9", 163.500, 217.485], ["M9", 157.250, 201.485], ["M9", 157.250, 203.485], ["M9", 157.250, 205.485], ["M9", 157.250, 207.485], ["M9", 157.250, 209.485], ["M9", 157.250, 211.485], ["M9", 157.250, 213.485], ["M9", 157.250, 215.485], ["M9", 157.250, 217.485], ["M9", 219.750, 51.485], ["M9", 219.750, 53.485], ["M9", 219.750, 55.485], ["M9", 219.750, 57.485], ["M9", 219.750, 59.485], ["M9", 219.750, 61.485], ["M9", 219.750, 63.485], ["M9", 219.750, 65.485], ["M9", 219.750, 67.485], ["M9", 213.500, 51.485], ["M9", 213.500, 53.485], ["M9", 213.500, 55.485], ["M9", 213.500, 57.485], ["M9", 213.500, 59.485], ["M9", 213.500, 61.485], ["M9", 213.500, 63.485], ["M9", 213.500, 65.485], ["M9", 213.500, 67.485], ["M9", 207.250, 51.485], ["M9", 207.250, 53.485], ["M9", 207.250, 55.485], ["M9", 207.250, 57.485], ["M9", 207.250, 59.485], ["M9", 207.250, 61.485], ["M9", 207.250, 63.485], ["M9", 207.250, 65.485], ["M9", 207.250, 67.485], ["M9", 219.750, 151.485], ["M9", 219.750, 153.485], ["M9", 219.750, 155.485], ["M9", 219.750, 157.485], ["M9", 219.750, 159.485], ["M9", 219.750, 161.485], ["M9", 219.750, 163.485], ["M9", 219.750, 165.485], ["M9", 219.750, 167.485], ["M9", 213.500, 151.485], ["M9", 213.500, 153.485], ["M9", 213.500, 155.485], ["M9", 213.500, 157.485], ["M9", 213.500, 159.485], ["M9", 213.500, 161.485], ["M9", 213.500, 163.485], ["M9", 213.500, 165.485], ["M9", 213.500, 167.485], ["M9", 207.250, 151.485], ["M9", 207.250, 153.485], ["M9", 207.250, 155.485], ["M9", 207.250, 157.485], ["M9", 207.250, 159.485], ["M9", 207.250, 161.485], ["M9", 207.250, 163.485], ["M9", 207.250, 165.485], ["M9", 207.250, 167.485], ["M9", 269.750, 1.485], ["M9", 269.750, 3.485], ["M9", 269.750, 5.485], ["M9", 269.750, 7.485], ["M9", 269.750, 9.485], ["M9", 269.750, 11.485], ["M9", 269.750, 13.485], ["M9", 269.750, 15.485], ["M9", 269.750, 17.485], ["M9", 263.500, 1.485], ["M9", 263.500, 3.485], ["M9", 263.500, 5.485], ["M9", 263.500, 7.485], ["M9", 263.500, 9.485], ["M9", 263.500, 11.485], ["M9", 263.500, 13.485], ["M9", 263.500, 15.485], ["M9", 263.500, 17.485], ["M9", 257.250, 1.485], ["M9", 257.250, 3.485], ["M9", 257.250, 5.485], ["M9", 257.250, 7.485], ["M9", 257.250, 9.485], ["M9", 257.250, 11.485], ["M9", 257.250, 13.485], ["M9", 257.250, 15.485], ["M9", 257.250, 17.485], ["M9", 269.750, 101.485], ["M9", 269.750, 103.485], ["M9", 269.750, 105.485], ["M9", 269.750, 107.485], ["M9", 269.750, 109.485], ["M9", 269.750, 111.485], ["M9", 269.750, 113.485], ["M9", 269.750, 115.485], ["M9", 269.750, 117.485], ["M9", 263.500, 101.485], ["M9", 263.500, 103.485], ["M9", 263.500, 105.485], ["M9", 263.500, 107.485], ["M9", 263.500, 109.485], ["M9", 263.500, 111.485], ["M9", 263.500, 113.485], ["M9", 263.500, 115.485], ["M9", 263.500, 117.485], ["M9", 257.250, 101.485], ["M9", 257.250, 103.485], ["M9", 257.250, 105.485], ["M9", 257.250, 107.485], ["M9", 257.250, 109.485], ["M9", 257.250, 111.485], ["M9", 257.250, 113.485], ["M9", 257.250, 115.485], ["M9", 257.250, 117.485], ["M9", 269.750, 201.485], ["M9", 269.750, 203.485], ["M9", 269.750, 205.485], ["M9", 269.750, 207.485], ["M9", 269.750, 209.485], ["M9", 269.750, 211.485], ["M9", 269.750, 213.485], ["M9", 269.750, 215.485], ["M9", 269.750, 217.485], ["M9", 263.500, 201.485], ["M9", 263.500, 203.485], ["M9", 263.500, 205.485], ["M9", 263.500, 207.485], ["M9", 263.500, 209.485], ["M9", 263.500, 211.485], ["M9", 263.500, 213.485], ["M9", 263.500, 215.485], ["M9", 263.500, 217.485], ["M9", 257.250, 201.485], ["M9", 257.250, 203.485], ["M9", 257.250, 205.485], ["M9", 257.250, 207.485], ["M9", 257.250, 209.485], ["M9", 257.250, 211.485], ["M9", 257.250, 213.485], ["M9", 257.250, 215.485], ["M9", 257.250, 217.485], ["M9", 319.750, 51.485], ["M9", 319.750, 53.485], ["M9", 319.750, 55.485], ["M9", 319.750, 57.485], ["M9", 319.750, 59.485], ["M9", 319.750, 61.485], ["M9", 319.750, 63.485], ["M9", 319.750, 65.485], ["M9", 319.750, 67.485], ["M9", 313.500, 51.485], ["M9", 313.500, 53.485], ["M9", 313.500, 55.485], ["M9", 313.500, 57.485], ["M9", 313.500, 59.485], ["M9", 313.500, 61.485], ["M9", 313.500, 63.485], ["M9", 313.500, 65.485], ["M9", 313.500, 67.485], ["M9", 307.250, 51.485], ["M9", 307.250, 53.485], ["M9", 307.250, 55.485], ["M9", 307.250, 57.485], ["M9", 307.250, 59.485], ["M9", 307.250, 61.485], ["M9", 307.250, 63.485], ["M9", 307.250, 65.485], ["M9", 307.250, 67.485], ["M9", 319.750, 151.485], ["M9", 319.750, 153.485], ["M9", 319.750, 155.485], ["M9", 319.750, 157.485], ["M9", 319.750, 159.485], ["M9", 319.750, 161.485], ["M9", 319.750, 163.485], ["M9", 319.750, 165.485], ["M9", 319.750, 167.485], ["M9", 313.500, 151.485], ["M9", 313.500, 153.485], ["M9", 313.500, 155.485], ["M9", 313.500, 157.485], ["M9", 313.500, 159.485], ["M9", 313.500, 161.485], ["M9", 313.500, 163.485], ["M9", 313.500, 165.485], ["M9", 313.500, 167.485], ["M9", 307.250, 151.485], ["M9", 307.250, 153.485], ["M9", 307.250, 155.485], ["M9", 307.250, 157.485], ["M9", 307.250, 159.485], ["M9", 307.250, 161.485], ["M9", 307.250, 163.485], ["M9", 307.250, 165.485], ["M9", 307.250, 167.485]]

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
