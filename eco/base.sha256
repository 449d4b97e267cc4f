# SHA-256 of the release 3.1 base, written by make eco-base-sums
ab6bce5616d46bd099e0c90b2dce22d566fdd9d99b22289174415259653f6aeb  final.def
5089a78aee3e4a2cc362806c33c9dbccffa169fbed7f115b0ce6676da99cdf31  final.gds
