group,cells,power_mw
SRAM 512x64,3,8.4398
SRAM 256x16,1,0.2915
registers,2411,8.6235
clock buffers,456,3.4815
clock gates,35,0.0898
other logic,10831,1.8142
"fill, tie and antenna cells",40262,0.0000
