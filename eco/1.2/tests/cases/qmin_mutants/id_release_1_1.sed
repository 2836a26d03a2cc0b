# deliberate test bug: ID keeps release 1.1's value
s/BLOCK_ID = 32'h5346_0002;/BLOCK_ID = 32'h5346_0001;/
