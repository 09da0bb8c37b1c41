# Internal clock constraints beyond the ones nextpnr derives from the PLL settings
