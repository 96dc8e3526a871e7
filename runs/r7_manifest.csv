file,level,corner_or_mode,purpose,sha256
SHA256SUMS,both,-,SHA-256 of every other file but this list,5ca00eb432dd1ad5c72f05c41dc79fadf97685d8087713691af45ba5db9ef5e7
beam_port/beam_port.gds,beam_port,-,"layout with its SRAMs, and at the top its partitions, merged in",e2d093e801fdd2cb8e5fa51f8e8b5f5c00de463520930574f7f2eadfc66d364e
beam_port/beam_port.lef,beam_port,-,"abstract with pins, obstructions and supply pins",808c970f985a5f69507801e6ad780c6ddcd083911c5641edf5c62826e4ebcff4
beam_port/beam_port.spef,beam_port,"slow, typ, fast","extracted parasitics; the kit's extraction rules hold one corner, so one file serves all",1a31bb6f3933830811487eed6bd3ae5a81590a6f12cdcb09153c9711d78c2fd8
beam_port/beam_port.v,beam_port,-,"routed netlist, scan chains stitched, SRAMs and partitions as macros",45f2dabc0e63c2496e36730c2dcc73c9615705ce46907f7c99f490fda768bbf7
beam_port/beam_port_budgets.csv,beam_port,"func, shift","port budgets from the mean clock arrival, 144 MHz grade",a0e520f40708230a0baf852479303d5cd0829b5b522d12f5a35b0c792fb21ce4
beam_port/beam_port_clock_latency.csv,beam_port,"slow, typ, fast","clock latency at the clock pin, as the timing views give it",d5edd3a1ab528f4d905f0c8a870093aa94496c183b6bc95435173307e45c3da4
beam_port/beam_port_fast.lib,beam_port,fast,timing view of the routed layout,5cde07ad01e2b2277a2204a7d87fb240a80b0fa4e367697872839c83501e6fce
beam_port/beam_port_func.sdc,beam_port,func,"constraints of the 144 MHz grade, at which the release is timed",72dec694a4d4cb06c571a1c9715252a71ebd2b667ef8c347c94d448e316129fc
beam_port/beam_port_shift.sdc,beam_port,shift,"constraints of the 144 MHz grade, at which the release is timed",11695bf2159bd50f8fd54ebc18b8bfecc20eee1b8d016bedbc0cd9dbcec9f290
beam_port/beam_port_sink_latency.csv,beam_port,"slow, fast","earliest and latest clock latency from the clock pin to the registers and SRAMs, by clock slew",b601b21a456d2e296e96bca713d727186abbdeb010774b2664f181d698fca818
beam_port/beam_port_slow.lib,beam_port,slow,timing view of the routed layout,fc6b4f77a22d11988a0038b1f2aa2d136e713937e7c36d0388711ab90409dbd4
beam_port/beam_port_typ.lib,beam_port,typ,timing view of the routed layout,4592b4859c3369961eb2e3d49f6860114b776d7069c5d5d8c4d103a2d58892cb
cell_switch/cell_switch.gds,cell_switch,-,"layout with its SRAMs, and at the top its partitions, merged in",22c03efc7320e02ee954994541ddcb73e3561fe89d1e6f8d0337f1220e13ca7c
cell_switch/cell_switch.lef,cell_switch,-,"abstract with pins, obstructions and supply pins",ef36238ef84a12abd2e55bcb9eeb460d123872655ad97877cac623a91512093f
cell_switch/cell_switch.spef,cell_switch,"slow, typ, fast","extracted parasitics; the kit's extraction rules hold one corner, so one file serves all",6a2004ac3be8a933f5372ddd66ef6333be0460e80d4365c98a6f1adec689a5f8
cell_switch/cell_switch.v,cell_switch,-,"routed netlist, scan chains stitched, SRAMs and partitions as macros",c5352b73d07f09d82526ebca404180d1a7549c2b22ad20aeb29ac075f1b4e6ea
cell_switch/cell_switch_clock_report.csv,cell_switch,"slow, fast","flat clock insertion and skew, per partition clock pin and SRAM clock pin",e1463d2f5a59168038ba36d06afc301ce21530f295fe4e44f77bfa6357ebdbdb
cell_switch/cell_switch_clock_report.txt,cell_switch,"slow, fast","flat clock insertion and skew, per partition clock pin and SRAM clock pin",ec19d035fdd612b124d31060f9202127216a7923cdd5ca6d27dd58877c0d68df
cell_switch/cell_switch_fast.lib,cell_switch,fast,timing view of the routed layout,28a38ea45969cb1554761a1e5d7910fcfb576cc7796f3230c81b8644775b626b
cell_switch/cell_switch_func.sdc,cell_switch,func,"constraints of the 144 MHz grade, at which the release is timed",56988f826ade65d5ad541cf6a03b33289c6799b8d56ea842d09f149166f19dc6
cell_switch/cell_switch_shift.sdc,cell_switch,shift,"constraints of the 144 MHz grade, at which the release is timed",e71a542c77e7333b72f711b9559b30ee2d4bedff71aca050d498ca663dc84d76
cell_switch/cell_switch_slow.lib,cell_switch,slow,timing view of the routed layout,bc0d22514bf91d25e76b5fc6fa26f0faa12dd13b013d53d7d2069a035367c8c4
cell_switch/cell_switch_typ.lib,cell_switch,typ,timing view of the routed layout,e9cb401a4d24879d9230514db0d1dd85bb4293f9e0889772c25e22374fd9d72c
