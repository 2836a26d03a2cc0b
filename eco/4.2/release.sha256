ac38190c30bfd848c2a8eb91ffff651eb687130542e22af2632f1968fe5c1f8e  fit_engine/final/fit_engine.def
1afe7bd9513eed164143e32f3ea93e9c0a9b52c68ebff08a579fe6a132cf06a8  segment_finder/final/segment_finder.def
