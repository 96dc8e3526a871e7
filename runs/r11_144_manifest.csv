file,level,corner_or_mode,purpose,sha256
SHA256SUMS,both,-,SHA-256 of every other file but this list,9e2bf863ea602b00a9a0bd7867fb628155b83425daa1fb1d80e7d5fef472d125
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
cell_switch/cell_switch.gds,cell_switch,-,"layout with its SRAMs, and at the top its partitions, merged in",6eceb29781fe62c02988174a61fcddea60e2ca7858938a448569b68d2bb3e0ff
cell_switch/cell_switch.lef,cell_switch,-,"abstract with pins, obstructions and supply pins",88526f0d5732ffa9d07427a92ad2aeb2c2fc5474d85bee49d6610c3ac25f8b96
cell_switch/cell_switch.spef,cell_switch,"slow, typ, fast","extracted parasitics; the kit's extraction rules hold one corner, so one file serves all",ce5e3193e8fbd784163d67ccd8ffc7a76891998e750fad6eecbcb145a81f97f0
cell_switch/cell_switch.v,cell_switch,-,"routed netlist, scan chains stitched, SRAMs and partitions as macros",762817064bec55278514cd6c1a64ce60a605ff0145efae427ed4fe7d71f7600e
cell_switch/cell_switch_clock_report.csv,cell_switch,"slow, fast","flat clock insertion and skew, per partition clock pin and SRAM clock pin",f49e50b1e808e3f4350de97ce40dd072635a77a85c0b345abe9bfa24291305f1
cell_switch/cell_switch_clock_report.txt,cell_switch,"slow, fast","flat clock insertion and skew, per partition clock pin and SRAM clock pin",fb4770295732b1cdcffa224ebade68f4ec538e2d922b144a24be45be3f9a9032
cell_switch/cell_switch_fast.lib,cell_switch,fast,timing view of the routed layout,f23ceceaf4208fd95565c4e5e26f84ab8abd8adf5846cb12a64f8f6d1d518c40
cell_switch/cell_switch_func.sdc,cell_switch,func,"constraints of the 144 MHz grade, at which the release is timed",aba42356804c7a33722eec1601e8415d5084460822d1118ba63161f3d6034fc2
cell_switch/cell_switch_shift.sdc,cell_switch,shift,"constraints of the 144 MHz grade, at which the release is timed",6d46d518a2f2761b7fdc3f10f5fbe48b3fc0aee88004c4d4abd0c65e21104c09
cell_switch/cell_switch_slow.lib,cell_switch,slow,timing view of the routed layout,41cb056d73f0ffc871750fa2be1b89e6537c94fb4232fc317d8e58a21f3e9630
cell_switch/cell_switch_typ.lib,cell_switch,typ,timing view of the routed layout,719602c998c518a22c98f16066f680f4eea8b189a5182bdf1addd9b85667a903
