# A list against the bad spare layout: one spare still tied and open, one that the layout lacks, and a
# functional pin that is on no tie net.
spare spare_1_inv_0 takes a term that the layout never wired
spare spare_9_inv_0 names a cluster that the layout does not have
tied u_logic_3/A names a pin that a functional net drives
