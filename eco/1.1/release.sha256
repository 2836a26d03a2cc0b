887d8186a0d3c80ca6cf6c51281441b32dea39c21f3013f67955b94d7c9baf59  fit_engine/final/fit_engine.def
3af7e4296bb9ba8db0276155244cf34ccafc00bdaa3c0ff3d990e9950c0b5f74  segment_finder/final/segment_finder.def
