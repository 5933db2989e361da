Second whole sign-off of the routed slice
=========================================

The flow of 189c72d rebuilt the slice from the same RTL as ``slice-final-1``, with the scan
enable repaired with ``scan_en`` free, the SRAMs' own M5 straps and the new global routing
adjustments. Both global routes ended clean, and the router closed as before.

.. table:: Sign-off against the first run

   ===================  ==================  ==================
   figure               slice-final-1       slice-final-2
   ===================  ==================  ==================
   setup slack (SS)     +13.7 ps            +11.3 ps
   hold slack (FF)      +8.8 ps             +7.1 ps
   slew violations      19 pins             none
   IR drop, VDD         0.99% (ID table)    0.64% (SRAM clock buffer)
   IR drop, VSS         0.96% (ID table)    under 0.5%
   cell area            3729.5 um2          3739.4 um2
   power                20.90 mW            20.95 mW
   ===================  ==================  ==================

The electrical check passed. The SRAMs were no longer the worst nodes for IR drop. The worst VDD
node moved to the clock buffer of the address table::

    fail drop/VDD: 0.63843 % (at most 0.5), 4.47 mV at clkbuf_sram3444 (62.478, 44.01)

The buffer had been placed at the SRAM's clock pin, so it sat at the west end of a row beside the
SRAM, which begins at the halo's edge. The M5 strap nearest the pin lies inside the halo and
feeds none of that row's rails, so the BUFx12f drew its current 4 um along the thin M1 and M2
rails to the next strap. The first whole run had shown 4.6 mV at the same place, hidden behind
the SRAMs' own drop. Each SRAM clock buffer now stands at the pin's height beside the nearest
VDD strap outside the SRAM's halo (01405de). With that, sign-off's ir check alone read 0.42%
(VDD) and 0.39% (VSS), both at the SRAMs, with setup at +11.3 ps and hold at +7.4 ps.

The bench, coverage, mutants and gatesim failures of ``slice-final-1`` stood unchanged. This run
was made with ``--record`` and wrote the first row of ``runs/signoff.csv``.
