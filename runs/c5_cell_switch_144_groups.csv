group,cells,power_mw
SRAM 256x16,2,0.0871
registers,1550,2.1093
clock buffers,324,1.8779
clock gates,63,0.1730
partitions,4,85.6818
other logic,9051,2.3099
"fill, tie and antenna cells",89097,0.0000
