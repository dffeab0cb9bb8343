e7c854b8152b4cad5cf1ace123b4c22e0f98ef1c8384e520e202423692bd75ce  final.def
