file,level,corner_or_mode,purpose,sha256
SHA256SUMS,both,-,SHA-256 of every other file but this list,62f4af87781a7ead9fe3b8f4e4ef8eae26349b81f35c094e32543041bc8717a6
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
cell_switch/cell_switch.gds,cell_switch,-,"layout with its SRAMs, and at the top its partitions, merged in",06c178c22a0862ac1efaec34a8549553f3a2c274093a3c083ea0353eac28f0bb
cell_switch/cell_switch.lef,cell_switch,-,"abstract with pins, obstructions and supply pins",3c4d41459841ae1720a363aad31ef05ccaf938bf77d99f5f00eba12afd7d4fe3
cell_switch/cell_switch.spef,cell_switch,"slow, typ, fast","extracted parasitics; the kit's extraction rules hold one corner, so one file serves all",93d7984db95f0b411d79d50e9f074132ae65570c63695fa846982418b1d46d05
cell_switch/cell_switch.v,cell_switch,-,"routed netlist, scan chains stitched, SRAMs and partitions as macros",4ba45af741e33665a86604d7296ff53418e53c6304045a9f8daa0b52bb5e5e36
cell_switch/cell_switch_clock_report.csv,cell_switch,"slow, fast","flat clock insertion and skew, per partition clock pin and SRAM clock pin",bad9980524970cf960d42a288700eccf20746b261a8b4e0f0e4119538ec24b03
cell_switch/cell_switch_clock_report.txt,cell_switch,"slow, fast","flat clock insertion and skew, per partition clock pin and SRAM clock pin",12840e525b38457afde27dcfd89d99da8ee8854d442c89d63d71d8f4e44a522e
cell_switch/cell_switch_fast.lib,cell_switch,fast,timing view of the routed layout,8e5d2b3d886f859f701c0919747ad1ba8dac96b572070a335895438fd2f40068
cell_switch/cell_switch_func.sdc,cell_switch,func,"constraints of the 144 MHz grade, at which the release is timed",56988f826ade65d5ad541cf6a03b33289c6799b8d56ea842d09f149166f19dc6
cell_switch/cell_switch_shift.sdc,cell_switch,shift,"constraints of the 144 MHz grade, at which the release is timed",e71a542c77e7333b72f711b9559b30ee2d4bedff71aca050d498ca663dc84d76
cell_switch/cell_switch_slow.lib,cell_switch,slow,timing view of the routed layout,490f7a7fcb484af999dc1bbb31c86af4424e8c4b1caadbd7ebd7a7fab76acafa
cell_switch/cell_switch_typ.lib,cell_switch,typ,timing view of the routed layout,2c95e73f1ff5b8a1776e09ae55d9a0b9055153385479325fb014e4f6a2f38a7b
