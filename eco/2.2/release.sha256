abad5e7b6b6e6a98af5cda5abcfe3dfd4b95a96d8a5e93405979bcdae0cc6e6c  fit_engine/final/fit_engine.def
54541e6c081854c5099c44298bfd6a9a0548d686d5a91e92ad64458909b462e2  segment_finder/final/segment_finder.def
