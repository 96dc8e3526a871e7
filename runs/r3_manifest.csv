# Hand-off manifest of record r3, copied from build/handoff/MANIFEST.csv, which scripts/handoff_manifest.py writes
file,level,corner_or_mode,purpose,sha256
SHA256SUMS,both,-,SHA-256 of every other file but this list,c2f3bc5915dc5a0dd1a51e7026a51264aa71c567ec887a56d37624809c3a476f
beam_port/beam_port.gds,beam_port,-,"layout with its SRAMs, and at the top its partitions, merged in",3c11deec18081a062b46ed2eea3d8ebbb97f00b773be9f4cfc57e48f86d1cf80
beam_port/beam_port.lef,beam_port,-,"abstract with pins, obstructions and supply pins",89f80942fb4369648e4f8732f147281b0668099fa4ce91b82362b72db70fd215
beam_port/beam_port.spef,beam_port,"slow, typ, fast","extracted parasitics; the kit's extraction rules hold one corner, so one file serves all",bac7929ec21e2071a089679db99e99667604c71f8fee9cec4872125b5832a164
beam_port/beam_port.v,beam_port,-,"routed netlist, scan chains stitched, SRAMs and partitions as macros",7ed6bf3ea0778d92fef37df6c10028dbee2737cb941f999c541063bfe88a3e60
beam_port/beam_port_budgets.csv,beam_port,"func, shift",port budgets from the mean clock arrival,d8af1c2a2ad685996b1ae85397b30d7e0a49d6c18e6a00724e9795f58ef3115c
beam_port/beam_port_clock_latency.csv,beam_port,"slow, typ, fast","clock latency at the clock pin, as the timing views give it",fc6e7491a7500f335c5e87961f44910927020f1397c8b72f3a3b4cfd7144f6d2
beam_port/beam_port_fast.lib,beam_port,fast,timing view of the routed layout,6c049de87d344223f9937521c0243f239e12648449f3b8be6224ec3093360ffe
beam_port/beam_port_func.sdc,beam_port,func,constraints,5772f46a0e1b1ed2c44a8f67c07e5533b6bd8dd76a888d20b828a32afc40d08d
beam_port/beam_port_shift.sdc,beam_port,shift,constraints,64f15af7b0b432bc0162b8b19c1ee59202bed10497a1b54999d43ba215d4dcfc
beam_port/beam_port_slow.lib,beam_port,slow,timing view of the routed layout,a12ecb9ab62783832b7e32f5ed6a596bdbcdb36c164d0eb7eae0dab147a710d5
beam_port/beam_port_typ.lib,beam_port,typ,timing view of the routed layout,2a7b5f0ba020937ff1e3caeacfc0d4162c936cfaf7160bfd17e1af6dbdab5695
cell_switch/cell_switch.gds,cell_switch,-,"layout with its SRAMs, and at the top its partitions, merged in",d8701205a64e59cbf6457e0e21e2b8506b8841f4048545cde0b8ad7cb82f77f6
cell_switch/cell_switch.lef,cell_switch,-,"abstract with pins, obstructions and supply pins",965faa60c617c0f788359bcceb4886978ad802383b6bb64fd0352fe2b637f513
cell_switch/cell_switch.spef,cell_switch,"slow, typ, fast","extracted parasitics; the kit's extraction rules hold one corner, so one file serves all",d6f28edfef2099af2ac22c169e6598a9b1153c3045ae46fede326b1807bcb3e8
cell_switch/cell_switch.v,cell_switch,-,"routed netlist, scan chains stitched, SRAMs and partitions as macros",4831d12318363377fedf374d36aafd53e74c0c9492e2c43c39eab1b7c49a26a6
cell_switch/cell_switch_clock_report.csv,cell_switch,"slow, fast","flat clock insertion and skew, per partition clock pin and SRAM clock pin",b694de08d1375213083bfb29d1170ebadc393f71e527e4e14b8a8cbbdf4e2235
cell_switch/cell_switch_clock_report.txt,cell_switch,"slow, fast","flat clock insertion and skew, per partition clock pin and SRAM clock pin",3b36f169db88f9b5529f9d95632dcfdbbf2e26c481d525f2816ceaf768dd86e5
cell_switch/cell_switch_fast.lib,cell_switch,fast,timing view of the routed layout,446c531bc74dad300cde35fd9e40b22c084979db74b586f1be83059b17aa0805
cell_switch/cell_switch_func.sdc,cell_switch,func,constraints,96a685b10ed81ca9180fd8205b4a2f621b2b5727541d7b7a953df46c2465ef2e
cell_switch/cell_switch_shift.sdc,cell_switch,shift,constraints,87957d64c066dabe9385299ebeee85da8fc0b454b513b58a0895181d033239fc
cell_switch/cell_switch_slow.lib,cell_switch,slow,timing view of the routed layout,52c545fc3979b772148497d29dc8fc474607d0d99ea14f87c7a494c1c460c3a4
cell_switch/cell_switch_typ.lib,cell_switch,typ,timing view of the routed layout,3d08308867553aa335ee25ebffe8407420d6ae13ccc5616bbd737667464e7e52
