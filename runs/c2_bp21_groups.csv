group,cells,power_mw
SRAM 512x64,3,8.4368
SRAM 256x16,1,0.2915
registers,2417,6.6852
clock buffers,513,2.4923
clock gates,42,0.1167
other logic,10633,1.8529
"fill, tie and antenna cells",40576,0.0000
