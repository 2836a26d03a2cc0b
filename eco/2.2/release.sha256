abad5e7b6b6e6a98af5cda5abcfe3dfd4b95a96d8a5e93405979bcdae0cc6e6c  fit_engine/final/fit_engine.def
31bb6df5f6e513e1166223443b84afe72ffbe59fc0a031a035249dc638750a31  segment_finder/final/segment_finder.def
