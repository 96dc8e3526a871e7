group,cells,power_mw
SRAM 256x64,6,7.7841
SRAM 256x16,1,0.3216
registers,2420,7.5958
clock buffers,570,3.2675
clock gates,42,0.1309
other logic,11695,2.4927
"fill, tie and antenna cells",53644,0.0001
