# Hand-off manifest of record r5, copied from build/handoff/MANIFEST.csv, which scripts/handoff_manifest.py writes
file,level,corner_or_mode,purpose,sha256
SHA256SUMS,both,-,SHA-256 of every other file but this list,9c8824a9790de20dcef8e300358ffd89c5f3665e4bfaac2aa9ef260ef5b67629
beam_port/beam_port.gds,beam_port,-,"layout with its SRAMs, and at the top its partitions, merged in",dd16bb8bb3121b6cf2e535019f904d635c0e0509d9eb1d65620a16665b345760
beam_port/beam_port.lef,beam_port,-,"abstract with pins, obstructions and supply pins",d2e35acc25124ad0300634366b74b022ced45e797cfe6e05c93a29bde4ae1525
beam_port/beam_port.spef,beam_port,"slow, typ, fast","extracted parasitics; the kit's extraction rules hold one corner, so one file serves all",b06761e14be32bf4a311582fe25ae158c1d6abf8b436769d8e4351a2d845660e
beam_port/beam_port.v,beam_port,-,"routed netlist, scan chains stitched, SRAMs and partitions as macros",48b2dd933e917a21529f49fbd54d83a81c24624120f21c0ecb710dbcd965446b
beam_port/beam_port_115_budgets.csv,beam_port,"func, shift","port budgets from the mean clock arrival, 115.2 MHz grade",58f4b29bca135400151ff120df389420dcb1cd896d55910df3868fe9284f6c62
beam_port/beam_port_115_func.sdc,beam_port,func,"constraints of the 115.2 MHz grade, the 128 MHz grade's text with the switch clock period set to 8.68 ns ahead",02c7d1721edf65f624bdae5ea171f357467bc46d4659d8611a0d60d9995153d6
beam_port/beam_port_115_shift.sdc,beam_port,shift,"constraints of the 115.2 MHz grade, the 128 MHz grade's text with the switch clock period set to 8.68 ns ahead",cc5b2f2f4e07afea307623898558e72579833ac31c09c5074fb7200d30012ed9
beam_port/beam_port_budgets.csv,beam_port,"func, shift","port budgets from the mean clock arrival, 128 MHz grade",0878f4edb827acfdb40e384f559489dd5fdcdfb408194bfc3ea7d6e7067f61d5
beam_port/beam_port_clock_latency.csv,beam_port,"slow, typ, fast","clock latency at the clock pin, as the timing views give it",3bcbe85c21e6ee2e6889b1b259a7648140516bb732f748d60e32104350d11d7b
beam_port/beam_port_fast.lib,beam_port,fast,timing view of the routed layout,b1fdf1297a04b844fca6246a2445241127881b041da3db79abaf8d37711e80fb
beam_port/beam_port_func.sdc,beam_port,func,"constraints of the 128 MHz grade, at which the release is timed",9a3522f7215de3eb533fe2e48417bb3cd53f7d042ef73ce9cff2ea770b019d9b
beam_port/beam_port_shift.sdc,beam_port,shift,"constraints of the 128 MHz grade, at which the release is timed",5946eda557c756b7c24fdea1c46aa7f149a675c942334ad3c94d571f241ab235
beam_port/beam_port_slow.lib,beam_port,slow,timing view of the routed layout,7a64ef04081143bc480848f3fb9aff18ec00e842c4e87c932332372bccbfdca4
beam_port/beam_port_typ.lib,beam_port,typ,timing view of the routed layout,8f376acc55eb3322fab5cb50e1580debebb615e914483beba08f2a5f7096cb4f
cell_switch/cell_switch.gds,cell_switch,-,"layout with its SRAMs, and at the top its partitions, merged in",2e8526e1fb8fb6e84c567a45d329d9c44f1c9fd803cf283e3f0cddea8fca293f
cell_switch/cell_switch.lef,cell_switch,-,"abstract with pins, obstructions and supply pins",f8d9c611707b1b860795fa6c85f98cc0acd1685decba824966c92410d785884a
cell_switch/cell_switch.spef,cell_switch,"slow, typ, fast","extracted parasitics; the kit's extraction rules hold one corner, so one file serves all",447771c5cf043d984b2196bb0764ac0712a0f2f856588f237e8c67a082055ddd
cell_switch/cell_switch.v,cell_switch,-,"routed netlist, scan chains stitched, SRAMs and partitions as macros",e0015ea9cd55c4401728434150544010611d60c2d19bbda4f469ef2978e30584
cell_switch/cell_switch_115_func.sdc,cell_switch,func,"constraints of the 115.2 MHz grade, the 128 MHz grade's text with the switch clock period set to 8.68 ns ahead",9144a2414e819346d567d638dfe8fa1ff661fc5c5d56710e2159e31bdb619b93
cell_switch/cell_switch_115_shift.sdc,cell_switch,shift,"constraints of the 115.2 MHz grade, the 128 MHz grade's text with the switch clock period set to 8.68 ns ahead",3ac7854d62999631031db82d9ecfe297172a90d1ef8d2208916763e55530082e
cell_switch/cell_switch_clock_report.csv,cell_switch,"slow, fast","flat clock insertion and skew, per partition clock pin and SRAM clock pin",1b7c91dff078fcddd8499b2a78ced0707865a0550dfdb3bad7b7605125f7a0d1
cell_switch/cell_switch_clock_report.txt,cell_switch,"slow, fast","flat clock insertion and skew, per partition clock pin and SRAM clock pin",499b436110fd90e9eb21a47767bd447774396ed9dede6736de45474f146b5736
cell_switch/cell_switch_fast.lib,cell_switch,fast,timing view of the routed layout,388629560424aa0b62938cc5e7e5ed7373dc42d30547b2581e528ee2d14ed7c0
cell_switch/cell_switch_func.sdc,cell_switch,func,"constraints of the 128 MHz grade, at which the release is timed",6e15b38d9a3dd0b36eeadd674b1c049d58f146e88fac9439912c217822dd6ce7
cell_switch/cell_switch_shift.sdc,cell_switch,shift,"constraints of the 128 MHz grade, at which the release is timed",2fc7f6ab47186e1641fdc7c6933dd6824c56fde30511e06bfe0da33614cd3c9e
cell_switch/cell_switch_slow.lib,cell_switch,slow,timing view of the routed layout,b745496344b2ee2f3fe3fdc91340006b37bd69b5636055763b2344ee1bcf4fb8
cell_switch/cell_switch_typ.lib,cell_switch,typ,timing view of the routed layout,844038456a2e19619bc1df67a18c5ff48260f79153b16cb9b07ccb88f86a94a9
