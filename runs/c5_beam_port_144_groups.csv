group,cells,power_mw
SRAM 256x64,6,7.7842
SRAM 256x16,1,0.3215
registers,2422,7.5849
clock buffers,574,3.2793
clock gates,42,0.1306
other logic,11468,2.3200
"fill, tie and antenna cells",48222,0.0001
