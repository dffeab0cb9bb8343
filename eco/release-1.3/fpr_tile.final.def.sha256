e95ddb1a51d06ce238fe311918c50b2a7044b769a5383008dfebe32ee3d62d8b  final.def
