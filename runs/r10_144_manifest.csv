file,level,corner_or_mode,purpose,sha256
SHA256SUMS,both,-,SHA-256 of every other file but this list,4ebcc78876796adc0bb6697f09ace78ca7256a61901a39550adccfbebc1b9c51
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
cell_switch/cell_switch.gds,cell_switch,-,"layout with its SRAMs, and at the top its partitions, merged in",4e97f49cb86553ec0723bbe5924878272ba922e5bf0804aaa9bbc1a2928a7225
cell_switch/cell_switch.lef,cell_switch,-,"abstract with pins, obstructions and supply pins",ec606a22bd83bdde97a5b3f6b561c3031d9e5dba4c0e767dad34deaf18c3a34b
cell_switch/cell_switch.spef,cell_switch,"slow, typ, fast","extracted parasitics; the kit's extraction rules hold one corner, so one file serves all",062f8dacd2b89bdf82dd7bdbb865540f21fba9f2c01b38fb12946f38e7f51ced
cell_switch/cell_switch.v,cell_switch,-,"routed netlist, scan chains stitched, SRAMs and partitions as macros",ac1119547669894e6ed25df0adfa6dc225172dffdcef4f7ba560378be95e381e
cell_switch/cell_switch_clock_report.csv,cell_switch,"slow, fast","flat clock insertion and skew, per partition clock pin and SRAM clock pin",d4d2381d2a29577ae615971d4d8013d30320cfd443f0d071d4672d03bbe4da3a
cell_switch/cell_switch_clock_report.txt,cell_switch,"slow, fast","flat clock insertion and skew, per partition clock pin and SRAM clock pin",454004f6be7bcfab936b5d21f34eef675e888b26c0f8a4b4d3496e59c3284840
cell_switch/cell_switch_fast.lib,cell_switch,fast,timing view of the routed layout,c3f592e7e7d504d7be23a14c7379eabd89ae717f0579fd696ff237762bae600e
cell_switch/cell_switch_func.sdc,cell_switch,func,"constraints of the 144 MHz grade, at which the release is timed",aba42356804c7a33722eec1601e8415d5084460822d1118ba63161f3d6034fc2
cell_switch/cell_switch_shift.sdc,cell_switch,shift,"constraints of the 144 MHz grade, at which the release is timed",6d46d518a2f2761b7fdc3f10f5fbe48b3fc0aee88004c4d4abd0c65e21104c09
cell_switch/cell_switch_slow.lib,cell_switch,slow,timing view of the routed layout,f03cdfd36d322920d52681649f3b5f9988026ec3c5d749bb0d8eda814f8b4554
cell_switch/cell_switch_typ.lib,cell_switch,typ,timing view of the routed layout,0b199ce58b7f07cf16c62214c468590c1cbb89f97dc7ed382acd532efc58db63
