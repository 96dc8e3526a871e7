# Hand-off manifest of record r6, copied from build/handoff/MANIFEST.csv, which scripts/handoff_manifest.py writes
file,level,corner_or_mode,purpose,sha256
SHA256SUMS,both,-,SHA-256 of every other file but this list,ddab60623d850ea27df2176fa3ab82e9e5991947d839cdec34b48f445e51e9ce
beam_port/beam_port.gds,beam_port,-,"layout with its SRAMs, and at the top its partitions, merged in",f385530e54f43c33743789282a6a7811da3ac80cc7da40e716f3800fc64feb49
beam_port/beam_port.lef,beam_port,-,"abstract with pins, obstructions and supply pins",6bb138f2e6a5b557b33c54054d1ea1c5f639df11f4a7ac69072e4f2d3b5ff0a0
beam_port/beam_port.spef,beam_port,"slow, typ, fast","extracted parasitics; the kit's extraction rules hold one corner, so one file serves all",d3183d190342e70a06376b694448b0c449c5b4ed1d9aedbf30b5285952c0b7d1
beam_port/beam_port.v,beam_port,-,"routed netlist, scan chains stitched, SRAMs and partitions as macros",bba4ab85eb5ad158cfe9ee1700673f2f2206b4348dbea155d04fbc32e17a1fe3
beam_port/beam_port_115_budgets.csv,beam_port,"func, shift","port budgets from the mean clock arrival, 115.2 MHz grade",58f4b29bca135400151ff120df389420dcb1cd896d55910df3868fe9284f6c62
beam_port/beam_port_115_func.sdc,beam_port,func,"constraints of the 115.2 MHz grade, the 128 MHz grade's text with the switch clock period set to 8.68 ns ahead",02c7d1721edf65f624bdae5ea171f357467bc46d4659d8611a0d60d9995153d6
beam_port/beam_port_115_shift.sdc,beam_port,shift,"constraints of the 115.2 MHz grade, the 128 MHz grade's text with the switch clock period set to 8.68 ns ahead",cc5b2f2f4e07afea307623898558e72579833ac31c09c5074fb7200d30012ed9
beam_port/beam_port_budgets.csv,beam_port,"func, shift","port budgets from the mean clock arrival, 128 MHz grade",0878f4edb827acfdb40e384f559489dd5fdcdfb408194bfc3ea7d6e7067f61d5
beam_port/beam_port_clock_latency.csv,beam_port,"slow, typ, fast","clock latency at the clock pin, as the timing views give it",b4b110a1f2928546dbf5831cb44f347fd2a15242058b4284ccc5614654e709e5
beam_port/beam_port_fast.lib,beam_port,fast,timing view of the routed layout,5d360586b9917cd4114cb963758858852a86fe4434711c14a611822d2078cae5
beam_port/beam_port_func.sdc,beam_port,func,"constraints of the 128 MHz grade, at which the release is timed",9a3522f7215de3eb533fe2e48417bb3cd53f7d042ef73ce9cff2ea770b019d9b
beam_port/beam_port_shift.sdc,beam_port,shift,"constraints of the 128 MHz grade, at which the release is timed",5946eda557c756b7c24fdea1c46aa7f149a675c942334ad3c94d571f241ab235
beam_port/beam_port_sink_latency.csv,beam_port,"slow, fast","earliest and latest clock latency from the clock pin to the registers and SRAMs, by clock slew",4abd5cb275fd6826b8930637462d101e7bb68c20b9a84bb284b6d7b1c34fd1b7
beam_port/beam_port_slow.lib,beam_port,slow,timing view of the routed layout,31806c7abe451dcfcaf02ba397a1ea37fe22ba33dc829d2ed0f610027acb8bdc
beam_port/beam_port_typ.lib,beam_port,typ,timing view of the routed layout,723de3d808e3af04f212be1f33d6c24dda165e174fde29590f0027bcbf7c93d3
cell_switch/cell_switch.gds,cell_switch,-,"layout with its SRAMs, and at the top its partitions, merged in",e04b8e3bf504215c010117f599e70cb938b29cba4875b60259602907e56eea29
cell_switch/cell_switch.lef,cell_switch,-,"abstract with pins, obstructions and supply pins",94d1217f187c54d54c9b9f75755c76b0346886a1133b3c611de83a10291ce002
cell_switch/cell_switch.spef,cell_switch,"slow, typ, fast","extracted parasitics; the kit's extraction rules hold one corner, so one file serves all",f724fed75e2fc3abc4db56f83c25a193d80256dd449b71be330e9b58b8b8afe3
cell_switch/cell_switch.v,cell_switch,-,"routed netlist, scan chains stitched, SRAMs and partitions as macros",f5722b1863d88736854561422cb5dc3acbe5c3394b08088fbfaf99a3f9efa642
cell_switch/cell_switch_115_func.sdc,cell_switch,func,"constraints of the 115.2 MHz grade, the 128 MHz grade's text with the switch clock period set to 8.68 ns ahead",9144a2414e819346d567d638dfe8fa1ff661fc5c5d56710e2159e31bdb619b93
cell_switch/cell_switch_115_shift.sdc,cell_switch,shift,"constraints of the 115.2 MHz grade, the 128 MHz grade's text with the switch clock period set to 8.68 ns ahead",3ac7854d62999631031db82d9ecfe297172a90d1ef8d2208916763e55530082e
cell_switch/cell_switch_clock_report.csv,cell_switch,"slow, fast","flat clock insertion and skew, per partition clock pin and SRAM clock pin",c6cc4e5c30aec9377f28da4e10be4c441fb9dd40348b1754f28a60274a526bb9
cell_switch/cell_switch_clock_report.txt,cell_switch,"slow, fast","flat clock insertion and skew, per partition clock pin and SRAM clock pin",249e8255e85fbb76eab46d671a50e6fbd369ca933c3a2e5306664caeed831931
cell_switch/cell_switch_fast.lib,cell_switch,fast,timing view of the routed layout,2e43d11083cce979cc69ecb29d93c9fec81753611a477a6168eebffc50a32d8f
cell_switch/cell_switch_func.sdc,cell_switch,func,"constraints of the 128 MHz grade, at which the release is timed",6e15b38d9a3dd0b36eeadd674b1c049d58f146e88fac9439912c217822dd6ce7
cell_switch/cell_switch_shift.sdc,cell_switch,shift,"constraints of the 128 MHz grade, at which the release is timed",2fc7f6ab47186e1641fdc7c6933dd6824c56fde30511e06bfe0da33614cd3c9e
cell_switch/cell_switch_slow.lib,cell_switch,slow,timing view of the routed layout,45eb8f12de930453dd984a36bdda67db4055e208af27197f6afc0e4c24739208
cell_switch/cell_switch_typ.lib,cell_switch,typ,timing view of the routed layout,e058f73932988dff824321f89c956744d866a0bb5dc589ae3c8a460fa5b056d5
