group,cells,power_mw
SRAM 256x16,2,0.0871
registers,1548,2.1133
clock buffers,324,1.9824
clock gates,63,0.1712
partitions,4,86.3705
other logic,9166,1.8388
"fill, tie and antenna cells",89419,0.0000
