# SHA-256 of the release 2.1 base, written by make eco-base-sums
b1dc5fb952131d7610f2bde4415dda5c4545e9594c17e456ba09ce6359b69adb  final.def
29d58684d5df363b898c4f7d59f5b6b1e63e3f0048ef8d533ef2b1390e2a8e9b  final.gds
