file,level,corner_or_mode,purpose,sha256
SHA256SUMS,both,-,SHA-256 of every other file but this list,0463a7aafb0150b4e937225a14ead396637f190836c0d660525af906743dd4a4
beam_port/beam_port.gds,beam_port,-,"layout with its SRAMs, and at the top its partitions, merged in",63e615756b159f39670a0fcbfe82ff90bbc102b88c68aa391b47e5c6f6b86931
beam_port/beam_port.lef,beam_port,-,"abstract with pins, obstructions and supply pins",94c3f015a0ea60b190169424ac743b22eb52af79b8378a5395afc33b5146cbbc
beam_port/beam_port.spef,beam_port,"slow, typ, fast","extracted parasitics; the kit's extraction rules hold one corner, so one file serves all",c6f80f5944701ce191f9544afcb6367c44e39a4f4c72ba7d89baf7aa34e8afda
beam_port/beam_port.v,beam_port,-,"routed netlist, scan chains stitched, SRAMs and partitions as macros",017d2de008a9677291f284f8169f151e7d66a17098483cdec1b8de9adb9b3498
beam_port/beam_port_budgets.csv,beam_port,"func, shift","port budgets from the mean clock arrival, 144 MHz grade",cfc19e7472b7c4b5848325afe983fea70d73f482ec92e0a1b52188ba5fafdf8f
beam_port/beam_port_clock_latency.csv,beam_port,"slow, typ, fast","clock latency at the clock pin, as the timing views give it",8e668588325324b64fdd604c6c4354420f582f4ae3136ee7925fdc7409172efb
beam_port/beam_port_fast.lib,beam_port,fast,timing view of the routed layout,67f40ed49f5d4917f22c5792afd493e003a3eb41955385378a247e02ca8fd43e
beam_port/beam_port_func.sdc,beam_port,func,"constraints of the 144 MHz grade, at which the release is timed",f772560f8524e887b668b85c1f6bef63b8983820d0b78b482eb1345476d12438
beam_port/beam_port_shift.sdc,beam_port,shift,"constraints of the 144 MHz grade, at which the release is timed",72fa9e88dd546fc2b55c51b3c10041588de693dcf08e637041fecc8a8b43fafa
beam_port/beam_port_sink_latency.csv,beam_port,"slow, fast","earliest and latest clock latency from the clock pin to the registers and SRAMs, by clock slew",ee08b8e92f5e4dc9ff0f479e3e4e1137c6c95fc46ab3968cbecc13b419bd9316
beam_port/beam_port_slow.lib,beam_port,slow,timing view of the routed layout,141d7d3787d4099ebd1e287670916694c36269909c036481fd6e9806c36bdb5d
beam_port/beam_port_typ.lib,beam_port,typ,timing view of the routed layout,2995a70b8c275cd5e323050491aab9029d51e33d3fda397e3251c6afd7941e3b
cell_switch/cell_switch.gds,cell_switch,-,"layout with its SRAMs, and at the top its partitions, merged in",0eba0f74fcae79579c18e6e00ab667785c064fd1569fe5c22d27d4762cb8798b
cell_switch/cell_switch.lef,cell_switch,-,"abstract with pins, obstructions and supply pins",e61f6029c5f687822e3f778fbc58c3bdacf1681522fb009a168487e97d9c0834
cell_switch/cell_switch.spef,cell_switch,"slow, typ, fast","extracted parasitics; the kit's extraction rules hold one corner, so one file serves all",d9a90f60abc1fd8c799842dfbf446afe7bd507dd9be7e2169905f0b6919ac68d
cell_switch/cell_switch.v,cell_switch,-,"routed netlist, scan chains stitched, SRAMs and partitions as macros",934f74de9fa0e0682e4379d41b5b244284bf68ca23725a8cce369fa82994846d
cell_switch/cell_switch_clock_report.csv,cell_switch,"slow, fast","flat clock insertion and skew, per partition clock pin and SRAM clock pin",040ac4446db7c224d746b6e61b1652944eac6c9f3e66b0bd2efdaef8051c7f04
cell_switch/cell_switch_clock_report.txt,cell_switch,"slow, fast","flat clock insertion and skew, per partition clock pin and SRAM clock pin",342d4f987ee0cd807e42fbec097026c69ab93374418d9e3966f6aad4dfe672bb
cell_switch/cell_switch_fast.lib,cell_switch,fast,timing view of the routed layout,761f79e56d84e5bed99ae888c6ef3dda99b944818efbfb8c9c76278be0ecbe05
cell_switch/cell_switch_func.sdc,cell_switch,func,"constraints of the 144 MHz grade, at which the release is timed",aba42356804c7a33722eec1601e8415d5084460822d1118ba63161f3d6034fc2
cell_switch/cell_switch_shift.sdc,cell_switch,shift,"constraints of the 144 MHz grade, at which the release is timed",6d46d518a2f2761b7fdc3f10f5fbe48b3fc0aee88004c4d4abd0c65e21104c09
cell_switch/cell_switch_slow.lib,cell_switch,slow,timing view of the routed layout,b72233788c8bb319a60d2221f17f5d3c9c75347d0e9e759f0d64138533d66bbf
cell_switch/cell_switch_typ.lib,cell_switch,typ,timing view of the routed layout,35935c19e534201ca57615209eb60a5cfa5907a17bda38bbc4c36cbdb71e823c
