file,level,corner_or_mode,purpose,sha256
SHA256SUMS,both,-,SHA-256 of every other file but this list,080eeceb2acc12bfb21566f91c851d4d95320bf0719fa0d0c37719d2366ffb24
beam_port/beam_port.gds,beam_port,-,"layout with its SRAMs, and at the top its partitions, merged in",f385530e54f43c33743789282a6a7811da3ac80cc7da40e716f3800fc64feb49
beam_port/beam_port.lef,beam_port,-,"abstract with pins, obstructions and supply pins",6bb138f2e6a5b557b33c54054d1ea1c5f639df11f4a7ac69072e4f2d3b5ff0a0
beam_port/beam_port.spef,beam_port,"slow, typ, fast","extracted parasitics; the kit's extraction rules hold one corner, so one file serves all",d3183d190342e70a06376b694448b0c449c5b4ed1d9aedbf30b5285952c0b7d1
beam_port/beam_port.v,beam_port,-,"routed netlist, scan chains stitched, SRAMs and partitions as macros",bba4ab85eb5ad158cfe9ee1700673f2f2206b4348dbea155d04fbc32e17a1fe3
beam_port/beam_port_115_budgets.csv,beam_port,"func, shift","port budgets from the mean clock arrival, 115.2 MHz grade",c3c7069d9ee191ed4632a23d6c7c9cc9e4e7a6bc0e2e38f4595f7b1be8a46c3e
beam_port/beam_port_115_func.sdc,beam_port,func,"constraints of the 115.2 MHz grade, the 128 MHz grade's text with the switch clock period set to 8.68 ns ahead",151b0df15411c6b5379303a87f594baa19f1ffe2bd841fcbe4fc045ec3574dc7
beam_port/beam_port_115_shift.sdc,beam_port,shift,"constraints of the 115.2 MHz grade, the 128 MHz grade's text with the switch clock period set to 8.68 ns ahead",bc8907fbd954d14d64db8e1cd62b5433487182a1b566fd9a956999d8b48a1ff3
beam_port/beam_port_budgets.csv,beam_port,"func, shift","port budgets from the mean clock arrival, 128 MHz grade",5207eac4058efbd394856922003a7c68a2dc6ddb6275bd128fb7058b5317d12e
beam_port/beam_port_clock_latency.csv,beam_port,"slow, typ, fast","clock latency at the clock pin, as the timing views give it",b4b110a1f2928546dbf5831cb44f347fd2a15242058b4284ccc5614654e709e5
beam_port/beam_port_fast.lib,beam_port,fast,timing view of the routed layout,5d360586b9917cd4114cb963758858852a86fe4434711c14a611822d2078cae5
beam_port/beam_port_func.sdc,beam_port,func,"constraints of the 128 MHz grade, at which the release is timed",509dec78793049a70748963a7693caabe75cb8ad9b27a39f121fbf940dcbee2c
beam_port/beam_port_shift.sdc,beam_port,shift,"constraints of the 128 MHz grade, at which the release is timed",54b15115948fcd33f3eb2eab05c3acc9428dcafe2a159491ec4079efa030ad01
beam_port/beam_port_sink_latency.csv,beam_port,"slow, fast","earliest and latest clock latency from the clock pin to the registers and SRAMs, by clock slew",4abd5cb275fd6826b8930637462d101e7bb68c20b9a84bb284b6d7b1c34fd1b7
beam_port/beam_port_slow.lib,beam_port,slow,timing view of the routed layout,31806c7abe451dcfcaf02ba397a1ea37fe22ba33dc829d2ed0f610027acb8bdc
beam_port/beam_port_typ.lib,beam_port,typ,timing view of the routed layout,723de3d808e3af04f212be1f33d6c24dda165e174fde29590f0027bcbf7c93d3
cell_switch/cell_switch.gds,cell_switch,-,"layout with its SRAMs, and at the top its partitions, merged in",a632cdbbcfabd6600401d211a145e6deb7df302f93569d44d9f2380ffe96b865
cell_switch/cell_switch.lef,cell_switch,-,"abstract with pins, obstructions and supply pins",5a0709dfc9b200ffbac00c9c60425609a32d16c6bda4411f1f67574586e6ce07
cell_switch/cell_switch.spef,cell_switch,"slow, typ, fast","extracted parasitics; the kit's extraction rules hold one corner, so one file serves all",e43a3a10ee3f350d2e36ea38e33fa98e0e62155a14b6e4d508f9bc36f944ba3c
cell_switch/cell_switch.v,cell_switch,-,"routed netlist, scan chains stitched, SRAMs and partitions as macros",8e38b6932a23a48e9e58017f8c97f1382b3806c27ed603e6dfae413fb8dff08c
cell_switch/cell_switch_115_func.sdc,cell_switch,func,"constraints of the 115.2 MHz grade, the 128 MHz grade's text with the switch clock period set to 8.68 ns ahead",5451c963ce6a09691fc3a50aa2ba1e75e6705f9fdd967b64a83fac72943574bb
cell_switch/cell_switch_115_shift.sdc,cell_switch,shift,"constraints of the 115.2 MHz grade, the 128 MHz grade's text with the switch clock period set to 8.68 ns ahead",58a1b265cb8cef7aa53c65d74a8ad57ed67f8e5c4f9980090c1e846789ec1c30
cell_switch/cell_switch_clock_report.csv,cell_switch,"slow, fast","flat clock insertion and skew, per partition clock pin and SRAM clock pin",3be67ff492baed7659722f78d78fbcb31ceb61f8d76f0b984c765e9cb3e9bea2
cell_switch/cell_switch_clock_report.txt,cell_switch,"slow, fast","flat clock insertion and skew, per partition clock pin and SRAM clock pin",5d1480645d4554576e1680002ccd262bf6392cfa6dc2c7626495af2072b384ae
cell_switch/cell_switch_fast.lib,cell_switch,fast,timing view of the routed layout,e6d999fa425fc73bd53c0da50997800f032180874d39dd08f46f7f46ecb35259
cell_switch/cell_switch_func.sdc,cell_switch,func,"constraints of the 128 MHz grade, at which the release is timed",843ac444252dbfbfdb4c56405f5d3ff4f50a2edec7832df76ee4c74f034e6d47
cell_switch/cell_switch_shift.sdc,cell_switch,shift,"constraints of the 128 MHz grade, at which the release is timed",6d380e4106406c1d3f2dce05f4cb0588c35d91d85e3df6ac2f08a359fa50473c
cell_switch/cell_switch_slow.lib,cell_switch,slow,timing view of the routed layout,bf2c434cc75c540e6792ed86745e0cb4c01b1b1c2bf5f4d9b730770d9220d7bb
cell_switch/cell_switch_typ.lib,cell_switch,typ,timing view of the routed layout,a56837cd9ab55f60ba7791a131764ea41e1fccaf9c694b1a8a0b89c09886de65
