group,cells,power_mw
SRAM 512x64,3,8.4393
SRAM 256x16,1,0.2915
registers,2425,6.7426
clock buffers,599,2.7464
clock gates,42,0.1176
other logic,10935,1.7810
"fill, tie and antenna cells",40367,0.0000
