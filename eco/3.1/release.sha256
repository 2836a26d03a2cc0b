28269200f351db9acf0f13c6a63425a0412a14119dbaeee627ca58f25562f229  fit_engine/final/fit_engine.def
81ad9daa2d03448661b59e9a9bc4477cc0a9084f71e2c21b33601bf3d7b055eb  segment_finder/final/segment_finder.def
