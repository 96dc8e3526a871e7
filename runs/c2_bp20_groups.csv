group,cells,power_mw
SRAM 512x64,3,8.4368
SRAM 256x16,1,0.2915
registers,2417,6.6853
clock buffers,513,2.4923
clock gates,42,0.1167
other logic,10627,1.8501
"fill, tie and antenna cells",40580,0.0000
