28269200f351db9acf0f13c6a63425a0412a14119dbaeee627ca58f25562f229  fit_engine/final/fit_engine.def
00e2842dc7601cc5b8b55aa0a2b0dd626f4761fa60b2d36062ffd724cf80781b  segment_finder/final/segment_finder.def
