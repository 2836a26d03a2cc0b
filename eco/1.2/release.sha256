143c08a1b1762cf5914e2c11ea0200258f542a9c1d33c3edce6ceef2b80eeff7  segment_finder/final/segment_finder.def
