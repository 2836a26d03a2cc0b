# deliberate test bug: ID bit 16 stuck at 1
s/BLOCK_ID = 32'h5346_0002;/BLOCK_ID = 32'h5347_0002;/
