/assign beat_go = /s/~|(beat_onehot & waiting)/~|((beat_onehot | 8'd32) \& waiting)/
