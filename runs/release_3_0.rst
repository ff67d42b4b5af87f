Release 3.0
===========

Release 3.0 is the speed grade ``kidwelly_sde_100mhz``: release 1.4 of ``kidwelly_sde`` laid out and signed off with ``core_clk`` at 10.0 ns. Its layout is that of the closure run of commit b9a17fa (run record "Speed grade, closure"), and the SHA-256 of its final DEF is ``77f70c731084333a6da0fc76d05aeee0f7e7c7747368fc58a6a6b78909a6c82e``. Release 1.4 stays the 81 MHz part, and releases 1.1 to 1.3 and 2.0 stay buildable.

``make DESIGN=kidwelly_sde_100mhz handoff`` compares the rebuilt final DEF with the checksum above, as it does for releases 1.4 and 2.0.
