sim/ecp5/CLKDIVF.v
sim/ecp5/DELAYF.v
sim/ecp5/DELAYG.v
sim/ecp5/ECLKSYNCB.v
sim/ecp5/EHXPLLL.v
sim/ecp5/IDDRX2F.v
sim/ecp5/ODDRX1F.v
sim/ecp5/USRMCLK.v
sim/ecp5/BB.v
sim/ecp5/DCCA.v
sim/ecp5/DP16KD.v
