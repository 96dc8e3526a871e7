group,cells,power_mw
SRAM 256x16,2,0.0781
registers,1552,1.9104
clock buffers,357,1.7356
clock gates,63,0.1523
partitions,4,80.4741
other logic,9199,2.2439
"fill, tie and antenna cells",79896,0.0000
