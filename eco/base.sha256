# SHA-256 of the release 3.0 base, written by make eco-base-sums
34cfe4d86013ff194c610929cafc0bdd0e1a71d6be5358658e311da4e6798a10  final.def
a1771f67b3b0f9ae5d6d3bf55b4c33c5d0786c0e78a768520c7a76580e3b846c  final.gds
