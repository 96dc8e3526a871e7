group,cells,power_mw
SRAM 512x64,3,8.4415
SRAM 256x16,1,0.2917
registers,2417,6.6638
clock buffers,521,2.6847
clock gates,42,0.1192
other logic,11055,1.8848
"fill, tie and antenna cells",40393,0.0000
