group,cells,power_mw
SRAM 256x16,2,0.0781
registers,1540,5.8344
clock buffers,291,2.7219
clock gates,34,0.0684
partitions,4,90.9619
other logic,9413,2.0117
"fill, tie and antenna cells",79797,0.0000
