# deliberate test bug: ID bit 1 stuck at 0
s/BLOCK_ID = 32'h5346_0002;/BLOCK_ID = 32'h5346_0000;/
