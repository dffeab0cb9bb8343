3854514479cb46455e8c993a0069e00bdafaa61322d9912c8daa5e04e5ab3668  final.def
