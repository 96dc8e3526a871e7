# Hand-off manifest of record r4, copied from build/handoff/MANIFEST.csv, which scripts/handoff_manifest.py writes
file,level,corner_or_mode,purpose,sha256
SHA256SUMS,both,-,SHA-256 of every other file but this list,6f515f3f7922f9aaac30e0c2d15d36c119149af88c63d51a682d7b8907127c38
beam_port/beam_port.gds,beam_port,-,"layout with its SRAMs, and at the top its partitions, merged in",ed4df79d39d674f258ea0c1ad57efc791e34d65614f754af13615bc72e0691e9
beam_port/beam_port.lef,beam_port,-,"abstract with pins, obstructions and supply pins",222a0aa9dfecfbd63cb73eeabc4979fd31cbdb1bb61b33ecb64df49c31c4d86d
beam_port/beam_port.spef,beam_port,"slow, typ, fast","extracted parasitics; the kit's extraction rules hold one corner, so one file serves all",2edc6751020bc569b2df49b60534a7dc385492a3c19b58d5acdb91641ee603cd
beam_port/beam_port.v,beam_port,-,"routed netlist, scan chains stitched, SRAMs and partitions as macros",c0df4f29ccd9c38faf5ab6b99a83537ac864f8eccc565a50cf97ca0f742515b8
beam_port/beam_port_budgets.csv,beam_port,"func, shift",port budgets from the mean clock arrival,d8af1c2a2ad685996b1ae85397b30d7e0a49d6c18e6a00724e9795f58ef3115c
beam_port/beam_port_clock_latency.csv,beam_port,"slow, typ, fast","clock latency at the clock pin, as the timing views give it",fc6e7491a7500f335c5e87961f44910927020f1397c8b72f3a3b4cfd7144f6d2
beam_port/beam_port_fast.lib,beam_port,fast,timing view of the routed layout,cbfbeed41a676acf9616f456a4d08123665f848bfe7e7c510f0389d133ebbf74
beam_port/beam_port_func.sdc,beam_port,func,constraints,5772f46a0e1b1ed2c44a8f67c07e5533b6bd8dd76a888d20b828a32afc40d08d
beam_port/beam_port_shift.sdc,beam_port,shift,constraints,64f15af7b0b432bc0162b8b19c1ee59202bed10497a1b54999d43ba215d4dcfc
beam_port/beam_port_slow.lib,beam_port,slow,timing view of the routed layout,ce4a4b2893fb36ba6a5dcc6ef43d7f5aaf4e5dcf76a3e3396f4472186825b5cc
beam_port/beam_port_typ.lib,beam_port,typ,timing view of the routed layout,595554290e0987160b78c84d0ff392f5d33aa55dabeb6f61cd8da6d7dfebe77b
cell_switch/cell_switch.gds,cell_switch,-,"layout with its SRAMs, and at the top its partitions, merged in",02dc4f730e551548b6293a862fed3b97cd4be93e924b2b74e7be1a834e4ee57f
cell_switch/cell_switch.lef,cell_switch,-,"abstract with pins, obstructions and supply pins",fcdb7156f6c1cb35998731f1905aff28bb3b5916819c16771fa5afaa9cad57c4
cell_switch/cell_switch.spef,cell_switch,"slow, typ, fast","extracted parasitics; the kit's extraction rules hold one corner, so one file serves all",984f17c574dcd0dcff0d825021f0ee0eee3a7fbee239b43778b57750d680f99e
cell_switch/cell_switch.v,cell_switch,-,"routed netlist, scan chains stitched, SRAMs and partitions as macros",1266da42cf0b242a9e3b586bac03d3da10158164b8d48338cfc0b8a204e2d91e
cell_switch/cell_switch_clock_report.csv,cell_switch,"slow, fast","flat clock insertion and skew, per partition clock pin and SRAM clock pin",8ee98f86e1e9d9cc1dbb680d84302947942443c8fc24bac814ed16936b1d81e7
cell_switch/cell_switch_clock_report.txt,cell_switch,"slow, fast","flat clock insertion and skew, per partition clock pin and SRAM clock pin",c78ddd6a2f0197ea6bcaf1f44d9bbf1002da1534ca06f3ab1be991865aa497cc
cell_switch/cell_switch_fast.lib,cell_switch,fast,timing view of the routed layout,750551a6387ca9d90cf82316fd49f0d487e1c7862fa70ba0f1d3e67785ce37f5
cell_switch/cell_switch_func.sdc,cell_switch,func,constraints,96a685b10ed81ca9180fd8205b4a2f621b2b5727541d7b7a953df46c2465ef2e
cell_switch/cell_switch_shift.sdc,cell_switch,shift,constraints,87957d64c066dabe9385299ebeee85da8fc0b454b513b58a0895181d033239fc
cell_switch/cell_switch_slow.lib,cell_switch,slow,timing view of the routed layout,6308b345b4d5ab1dfc77c34a89a5435ac290f364aeae0524646c051bfdb25005
cell_switch/cell_switch_typ.lib,cell_switch,typ,timing view of the routed layout,ef86c0c96073676a72234b445ab6eaf40ea1a89606fb87a01420f15de82a10ad
