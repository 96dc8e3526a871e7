Gaur-PSW documents
==================

Gaur-PSW is a four-beam satellite cell switch in IHP SG13G2 at 128 MHz, or 115.2 MHz in
the mission's grade, built as four beam port partitions around a shared top with the
crossbar, planner, allocator and register port.
Release 3.0 adds a derivative at 144 MHz on 256x64 SRAMs beside it.
These documents describe both.

==================  ==================================================================
Document            Contents
==================  ==================================================================
Specification       the design unit by unit, clocks and resets, floorplan and clocking,
                    timing budgets, and the sizes and margins derived from them
Interface           every port and register, their timing, and the outcome wherever
                    requests meet
Design review       the failing cases found in the plan, their fixes and the runs that
                    cover them
Integration notes   hand-off views, abstracts, clocks, power, pins, scan and reset
                    sequencing for chip integration
Verification        the testbench runs, the sign-off function results, the surviving
                    mutants and what the testbench does not check
Release notes       releases 3.0, 2.1, 2.0, 1.1 and 1.0: contents, changes, hand-off views,
                    figures and open items
==================  ==================================================================

The tools that build the design and which step each one runs are listed under tools/.
