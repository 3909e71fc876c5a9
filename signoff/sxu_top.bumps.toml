# Unit supply feed points under the bumps, written by flow/top/bump_sources.py from
# build/sxu_top/final.def. Each rail has bumps every 50 um, a VDD bump at (25, 25) um
# and a VSS bump at (50, 50) um from the south-west corner, and each bump feeds the rail's
# M9 stripes under its 16 um pad. Only pads that lie wholly on the unit are kept.

[power]
sources.VDD = [["M9", 28, 17], ["M9", 28, 21], ["M9", 28, 25], ["M9", 28, 29], ["M9", 28, 33], ["M9", 22.4, 17], ["M9", 22.4, 21], ["M9", 22.4, 25], ["M9", 22.4, 29], ["M9", 22.4, 33], ["M9", 28, 67], ["M9", 28, 71], ["M9", 28, 75], ["M9", 28, 79], ["M9", 28, 83], ["M9", 22.4, 67], ["M9", 22.4, 71], ["M9", 22.4, 75], ["M9", 22.4, 79], ["M9", 22.4, 83], ["M9", 28, 117], ["M9", 28, 121], ["M9", 28, 125], ["M9", 28, 129], ["M9", 28, 133], ["M9", 22.4, 117], ["M9", 22.4, 121], ["M9", 22.4, 125], ["M9", 22.4, 129], ["M9", 22.4, 133], ["M9", 28, 167], ["M9", 28, 171], ["M9", 28, 175], ["M9", 28, 179], ["M9", 28, 183], ["M9", 22.4, 167], ["M9", 22.4, 171], ["M9", 22.4, 175], ["M9", 22.4, 179], ["M9", 22.4, 183], ["M9", 28, 217], ["M9", 28, 221], ["M9", 28, 225], ["M9", 28, 229], ["M9", 28, 233], ["M9", 22.4, 217], ["M9", 22.4, 221], ["M9", 22.4, 225], ["M9", 22.4, 229], ["M9", 22.4, 233], ["M9", 28, 267], ["M9", 28, 271], ["M9", 28, 275], ["M9", 28, 279], ["M9", 28, 283], ["M9", 22.4, 267], ["M9", 22.4, 271], ["M9", 22.4, 275], ["M9", 22.4, 279], ["M9", 22.4, 283], ["M9", 78.4, 17], ["M9", 78.4, 21], ["M9", 78.4, 25], ["M9", 78.4, 29], ["M9", 78.4, 33], ["M9", 72.8, 17], ["M9", 72.8, 21], ["M9", 72.8, 25], ["M9", 72.8, 29], ["M9", 72.8, 33], ["M9", 67.2, 17], ["M9", 67.2, 21], ["M9", 67.2, 25], ["M9", 67.2, 29], ["M9", 67.2, 33], ["M9", 78.4, 67], ["M9", 78.4, 71], ["M9", 78.4, 75], ["M9", 78.4, 79], ["M9", 78.4, 83], ["M9", 72.8, 67], ["M9", 72.8, 71], ["M9", 72.8, 75], ["M9", 72.8, 79], ["M9", 72.8, 83], ["M9", 67.2, 67], ["M9", 67.2, 71], ["M9", 67.2, 75], ["M9", 67.2, 79], ["M9", 67.2, 83], ["M9", 78.4, 117], ["M9", 78.4, 121], ["M9", 78.4, 125], ["M9", 78.4, 129], ["M9", 78.4, 133], ["M9", 72.8, 117], ["M9", 72.8, 121], ["M9", 72.8, 125], ["M9", 72.8, 129], ["M9", 72.8, 133], ["M9", 67.2, 117], ["M9", 67.2, 121], ["M9", 67.2, 125], ["M9", 67.2, 129], ["M9", 67.2, 133], ["M9", 78.4, 167], ["M9", 78.4, 171], ["M9", 78.4, 175], ["M9", 78.4, 179], ["M9", 78.4, 183], ["M9", 72.8, 167], ["M9", 72.8, 171], ["M9", 72.8, 175], ["M9", 72.8, 179], ["M9", 72.8, 183], ["M9", 67.2, 167], ["M9", 67.2, 171], ["M9", 67.2, 175], ["M9", 67.2, 179], ["M9", 67.2, 183], ["M9", 78.4, 217], ["M9", 78.4, 221], ["M9", 78.4, 225], ["M9", 78.4, 229], ["M9", 78.4, 233], ["M9", 72.8, 217], ["M9", 72.8, 221], ["M9", 72.8, 225], ["M9", 72.8, 229], ["M9", 72.8, 233], ["M9", 67.2, 217], ["M9", 67.2, 221], ["M9", 67.2, 225], ["M9", 67.2, 229], ["M9", 67.2, 233], ["M9", 78.4, 267], ["M9", 78.4, 271], ["M9", 78.4, 275], ["M9", 78.4, 279], ["M9", 78.4, 283], ["M9", 72.8, 267], ["M9", 72.8, 271], ["M9", 72.8, 275], ["M9", 72.8, 279], ["M9", 72.8, 283], ["M9", 67.2, 267], ["M9", 67.2, 271], ["M9", 67.2, 275], ["M9", 67.2, 279], ["M9", 67.2, 283], ["M9", 128.8, 17], ["M9", 128.8, 21], ["M9", 128.8, 25], ["M9", 128.8, 29], ["M9", 128.8, 33], ["M9", 123.2, 17], ["M9", 123.2, 21], ["M9", 123.2, 25], ["M9", 123.2, 29], ["M9", 123.2, 33], ["M9", 117.6, 17], ["M9", 117.6, 21], ["M9", 117.6, 25], ["M9", 117.6, 29], ["M9", 117.6, 33], ["M9", 128.8, 67], ["M9", 128.8, 71], ["M9", 128.8, 75], ["M9", 128.8, 79], ["M9", 128.8, 83], ["M9", 123.2, 67], ["M9", 123.2, 71], ["M9", 123.2, 75], ["M9", 123.2, 79], ["M9", 123.2, 83], ["M9", 117.6, 67], ["M9", 117.6, 71], ["M9", 117.6, 75], ["M9", 117.6, 79], ["M9", 117.6, 83], ["M9", 128.8, 117], ["M9", 128.8, 121], ["M9", 128.8, 125], ["M9", 128.8, 129], ["M9", 128.8, 133], ["M9", 123.2, 117], ["M9", 123.2, 121], ["M9", 123.2, 125], ["M9", 123.2, 129], ["M9", 123.2, 133], ["M9", 117.6, 117], ["M9", 117.6, 121], ["M9", 117.6, 125], ["M9", 117.6, 129], ["M9", 117.6, 133], ["M9", 128.8, 167], ["M9", 128.8, 171], ["M9", 128.8, 175], ["M9", 128.8, 179], ["M9", 128.8, 183], ["M9", 123.2, 167], ["M9", 123.2, 171], ["M9", 123.2, 175], ["M9", 123.2, 179], ["M9", 123.2, 183], ["M9", 117.6, 167], ["M9", 117.6, 171], ["M9", 117.6, 175], ["M9", 117.6, 179], ["M9", 117.6, 183], ["M9", 128.8, 217], ["M9", 128.8, 221], ["M9", 128.8, 225], ["M9", 128.8, 229], ["M9", 128.8, 233], ["M9", 123.2, 217], ["M9", 123.2, 221], ["M9", 123.2, 225], ["M9", 123.2, 229], ["M9", 123.2, 233], ["M9", 117.6, 217], ["M9", 117.6, 221], ["M9", 117.6, 225], ["M9", 117.6, 229], ["M9", 117.6, 233], ["M9", 128.8, 267], ["M9", 128.8, 271], ["M9", 128.8, 275], ["M9", 128.8, 279], ["M9", 128.8, 283], ["M9", 123.2, 267], ["M9", 123.2, 271], ["M9", 123.2, 275], ["M9", 123.2, 279], ["M9", 123.2, 283], ["M9", 117.6, 267], ["M9", 117.6, 271], ["M9", 117.6, 275], ["M9", 117.6, 279], ["M9", 117.6, 283], ["M9", 179.2, 17], ["M9", 179.2, 21], ["M9", 179.2, 25], ["M9", 179.2, 29], ["M9", 179.2, 33], ["M9", 173.6, 17], ["M9", 173.6, 21], ["M9", 173.6, 25], ["M9", 173.6, 29], ["M9", 173.6, 33], ["M9", 168, 17], ["M9", 168, 21], ["M9", 168, 25], ["M9", 168, 29], ["M9", 168, 33], ["M9", 179.2, 67], ["M9", 179.2, 71], ["M9", 179.2, 75], ["M9", 179.2, 79], ["M9", 179.2, 83], ["M9", 173.6, 67], ["M9", 173.6, 71], ["M9", 173.6, 75], ["M9", 173.6, 79], ["M9", 173.6, 83], ["M9", 168, 67], ["M9", 168, 71], ["M9", 168, 75], ["M9", 168, 79], ["M9", 168, 83], ["M9", 179.2, 117], ["M9", 179.2, 121], ["M9", 179.2, 125], ["M9", 179.2, 129], ["M9", 179.2, 133], ["M9", 173.6, 117], ["M9", 173.6, 121], ["M9", 173.6, 125], ["M9", 173.6, 129], ["M9", 173.6, 133], ["M9", 168, 117], ["M9", 168, 121], ["M9", 168, 125], ["M9", 168, 129], ["M9", 168, 133], ["M9", 179.2, 167], ["M9", 179.2, 171], ["M9", 179.2, 175], ["M9", 179.2, 179], ["M9", 179.2, 183], ["M9", 173.6, 167], ["M9", 173.6, 171], ["M9", 173.6, 175], ["M9", 173.6, 179], ["M9", 173.6, 183], ["M9", 168, 167], ["M9", 168, 171], ["M9", 168, 175], ["M9", 168, 179], ["M9", 168, 183], ["M9", 179.2, 217], ["M9", 179.2, 221], ["M9", 179.2, 225], ["M9", 179.2, 229], ["M9", 179.2, 233], ["M9", 173.6, 217], ["M9", 173.6, 221], ["M9", 173.6, 225], ["M9", 173.6, 229], ["M9", 173.6, 233], ["M9", 168, 217], ["M9", 168, 221], ["M9", 168, 225], ["M9", 168, 229], ["M9", 168, 233], ["M9", 179.2, 267], ["M9", 179.2, 271], ["M9", 179.2, 275], ["M9", 179.2, 279], ["M9", 179.2, 283], ["M9", 173.6, 267], ["M9", 173.6, 271], ["M9", 173.6, 275], ["M9", 173.6, 279], ["M9", 173.6, 283], ["M9", 168, 267], ["M9", 168, 271], ["M9", 168, 275], ["M9", 168, 279], ["M9", 168, 283], ["M9", 229.6, 17], ["M9", 229.6, 21], ["M9", 229.6, 25], ["M9", 229.6, 29], ["M9", 229.6, 33], ["M9", 224, 17], ["M9", 224, 21], ["M9", 224, 25], ["M9", 224, 29], ["M9", 224, 33], ["M9", 218.4, 17], ["M9", 218.4, 21], ["M9", 218.4, 25], ["M9", 218.4, 29], ["M9", 218.4, 33], ["M9", 229.6, 67], ["M9", 229.6, 71], ["M9", 229.6, 75], ["M9", 229.6, 79], ["M9", 229.6, 83], ["M9", 224, 67], ["M9", 224, 71], ["M9", 224, 75], ["M9", 224, 79], ["M9", 224, 83], ["M9", 218.4, 67], ["M9", 218.4, 71], ["M9", 218.4, 75], ["M9", 218.4, 79], ["M9", 218.4, 83], ["M9", 229.6, 117], ["M9", 229.6, 121], ["M9", 229.6, 125], ["M9", 229.6, 129], ["M9", 229.6, 133], ["M9", 224, 117], ["M9", 224, 121], ["M9", 224, 125], ["M9", 224, 129], ["M9", 224, 133], ["M9", 218.4, 117], ["M9", 218.4, 121], ["M9", 218.4, 125], ["M9", 218.4, 129], ["M9", 218.4, 133], ["M9", 229.6, 167], ["M9", 229.6, 171], ["M9", 229.6, 175], ["M9", 229.6, 179], ["M9", 229.6, 183], ["M9", 224, 167], ["M9", 224, 171], ["M9", 224, 175], ["M9", 224, 179], ["M9", 224, 183], ["M9", 218.4, 167], ["M9", 218.4, 171], ["M9", 218.4, 175], ["M9", 218.4, 179], ["M9", 218.4, 183], ["M9", 229.6, 217], ["M9", 229.6, 221], ["M9", 229.6, 225], ["M9", 229.6, 229], ["M9", 229.6, 233], ["M9", 224, 217], ["M9", 224, 221], ["M9", 224, 225], ["M9", 224, 229], ["M9", 224, 233], ["M9", 218.4, 217], ["M9", 218.4, 221], ["M9", 218.4, 225], ["M9", 218.4, 229], ["M9", 218.4, 233], ["M9", 229.6, 267], ["M9", 229.6, 271], ["M9", 229.6, 275], ["M9", 229.6, 279], ["M9", 229.6, 283], ["M9", 224, 267], ["M9", 224, 271], ["M9", 224, 275], ["M9", 224, 279], ["M9", 224, 283], ["M9", 218.4, 267], ["M9", 218.4, 271], ["M9", 218.4, 275], ["M9", 218.4, 279], ["M9", 218.4, 283], ["M9", 280, 17], ["M9", 280, 21], ["M9", 280, 25], ["M9", 280, 29], ["M9", 280, 33], ["M9", 274.4, 17], ["M9", 274.4, 21], ["M9", 274.4, 25], ["M9", 274.4, 29], ["M9", 274.4, 33], ["M9", 268.8, 17], ["M9", 268.8, 21], ["M9", 268.8, 25], ["M9", 268.8, 29], ["M9", 268.8, 33], ["M9", 280, 67], ["M9", 280, 71], ["M9", 280, 75], ["M9", 280, 79], ["M9", 280, 83], ["M9", 274.4, 67], ["M9", 274.4, 71], ["M9", 274.4, 75], ["M9", 274.4, 79], ["M9", 274.4, 83], ["M9", 268.8, 67], ["M9", 268.8, 71], ["M9", 268.8, 75], ["M9", 268.8, 79], ["M9", 268.8, 83], ["M9", 280, 117], ["M9", 280, 121], ["M9", 280, 125], ["M9", 280, 129], ["M9", 280, 133], ["M9", 274.4, 117], ["M9", 274.4, 121], ["M9", 274.4, 125], ["M9", 274.4, 129], ["M9", 274.4, 133], ["M9", 268.8, 117], ["M9", 268.8, 121], ["M9", 268.8, 125], ["M9", 268.8, 129], ["M9", 268.8, 133], ["M9", 280, 167], ["M9", 280, 171], ["M9", 280, 175], ["M9", 280, 179], ["M9", 280, 183], ["M9", 274.4, 167], ["M9", 274.4, 171], ["M9", 274.4, 175], ["M9", 274.4, 179], ["M9", 274.4, 183], ["M9", 268.8, 167], ["M9", 268.8, 171], ["M9", 268.8, 175], ["M9", 268.8, 179], ["M9", 268.8, 183], ["M9", 280, 217], ["M9", 280, 221], ["M9", 280, 225], ["M9", 280, 229], ["M9", 280, 233], ["M9", 274.4, 217], ["M9", 274.4, 221], ["M9", 274.4, 225], ["M9", 274.4, 229], ["M9", 274.4, 233], ["M9", 268.8, 217], ["M9", 268.8, 221], ["M9", 268.8, 225], ["M9", 268.8, 229], ["M9", 268.8, 233], ["M9", 280, 267], ["M9", 280, 271], ["M9", 280, 275], ["M9", 280, 279], ["M9", 280, 283], ["M9", 274.4, 267], ["M9", 274.4, 271], ["M9", 274.4, 275], ["M9", 274.4, 279], ["M9", 274.4, 283], ["M9", 268.8, 267], ["M9", 268.8, 271], ["M9", 268.8, 275], ["M9", 268.8, 279], ["M9", 268.8, 283], ["M9", 330.4, 17], ["M9", 330.4, 21], ["M9", 330.4, 25], ["M9", 330.4, 29], ["M9", 330.4, 33], ["M9", 324.8, 17], ["M9", 324.8, 21], ["M9", 324.8, 25], ["M9", 324.8, 29], ["M9", 324.8, 33], ["M9", 319.2, 17], ["M9", 319.2, 21], ["M9", 319.2, 25], ["M9", 319.2, 29], ["M9", 319.2, 33], ["M9", 330.4, 67], ["M9", 330.4, 71], ["M9", 330.4, 75], ["M9", 330.4, 79], ["M9", 330.4, 83], ["M9", 324.8, 67], ["M9", 324.8, 71], ["M9", 324.8, 75], ["M9", 324.8, 79], ["M9", 324.8, 83], ["M9", 319.2, 67], ["M9", 319.2, 71], ["M9", 319.2, 75], ["M9", 319.2, 79], ["M9", 319.2, 83], ["M9", 330.4, 117], ["M9", 330.4, 121], ["M9", 330.4, 125], ["M9", 330.4, 129], ["M9", 330.4, 133], ["M9", 324.8, 117], ["M9", 324.8, 121], ["M9", 324.8, 125], ["M9", 324.8, 129], ["M9", 324.8, 133], ["M9", 319.2, 117], ["M9", 319.2, 121], ["M9", 319.2, 125], ["M9", 319.2, 129], ["M9", 319.2, 133], ["M9", 330.4, 167], ["M9", 330.4, 171], ["M9", 330.4, 175], ["M9", 330.4, 179], ["M9", 330.4, 183], ["M9", 324.8, 167], ["M9", 324.8, 171], ["M9", 324.8, 175], ["M9", 324.8, 179], ["M9", 324.8, 183], ["M9", 319.2, 167], ["M9", 319.2, 171], ["M9", 319.2, 175], ["M9", 319.2, 179], ["M9", 319.2, 183], ["M9", 330.4, 217], ["M9", 330.4, 221], ["M9", 330.4, 225], ["M9", 330.4, 229], ["M9", 330.4, 233], ["M9", 324.8, 217], ["M9", 324.8, 221], ["M9", 324.8, 225], ["M9", 324.8, 229], ["M9", 324.8, 233], ["M9", 319.2, 217], ["M9", 319.2, 221], ["M9", 319.2, 225], ["M9", 319.2, 229], ["M9", 319.2, 233], ["M9", 330.4, 267], ["M9", 330.4, 271], ["M9", 330.4, 275], ["M9", 330.4, 279], ["M9", 330.4, 283], ["M9", 324.8, 267], ["M9", 324.8, 271], ["M9", 324.8, 275], ["M9", 324.8, 279], ["M9", 324.8, 283], ["M9", 319.2, 267], ["M9", 319.2, 271], ["M9", 319.2, 275], ["M9", 319.2, 279], ["M9", 319.2, 283], ["M9", 380.8, 17], ["M9", 380.8, 21], ["M9", 380.8, 25], ["M9", 380.8, 29], ["M9", 380.8, 33], ["M9", 375.2, 17], ["M9", 375.2, 21], ["M9", 375.2, 25], ["M9", 375.2, 29], ["M9", 375.2, 33], ["M9", 369.6, 17], ["M9", 369.6, 21], ["M9", 369.6, 25], ["M9", 369.6, 29], ["M9", 369.6, 33], ["M9", 380.8, 67], ["M9", 380.8, 71], ["M9", 380.8, 75], ["M9", 380.8, 79], ["M9", 380.8, 83], ["M9", 375.2, 67], ["M9", 375.2, 71], ["M9", 375.2, 75], ["M9", 375.2, 79], ["M9", 375.2, 83], ["M9", 369.6, 67], ["M9", 369.6, 71], ["M9", 369.6, 75], ["M9", 369.6, 79], ["M9", 369.6, 83], ["M9", 380.8, 117], ["M9", 380.8, 121], ["M9", 380.8, 125], ["M9", 380.8, 129], ["M9", 380.8, 133], ["M9", 375.2, 117], ["M9", 375.2, 121], ["M9", 375.2, 125], ["M9", 375.2, 129], ["M9", 375.2, 133], ["M9", 369.6, 117], ["M9", 369.6, 121], ["M9", 369.6, 125], ["M9", 369.6, 129], ["M9", 369.6, 133], ["M9", 380.8, 167], ["M9", 380.8, 171], ["M9", 380.8, 175], ["M9", 380.8, 179], ["M9", 380.8, 183], ["M9", 375.2, 167], ["M9", 375.2, 171], ["M9", 375.2, 175], ["M9", 375.2, 179], ["M9", 375.2, 183], ["M9", 369.6, 167], ["M9", 369.6, 171], ["M9", 369.6, 175], ["M9", 369.6, 179], ["M9", 369.6, 183], ["M9", 380.8, 217], ["M9", 380.8, 221], ["M9", 380.8, 225], ["M9", 380.8, 229], ["M9", 380.8, 233], ["M9", 375.2, 217], ["M9", 375.2, 221], ["M9", 375.2, 225], ["M9", 375.2, 229], ["M9", 375.2, 233], ["M9", 369.6, 217], ["M9", 369.6, 221], ["M9", 369.6, 225], ["M9", 369.6, 229], ["M9", 369.6, 233], ["M9", 380.8, 267], ["M9", 380.8, 271], ["M9", 380.8, 275], ["M9", 380.8, 279], ["M9", 380.8, 283], ["M9", 375.2, 267], ["M9", 375.2, 271], ["M9", 375.2, 275], ["M9", 375.2, 279], ["M9", 375.2, 283], ["M9", 369.6, 267], ["M9", 369.6, 271], ["M9", 369.6, 275], ["M9", 369.6, 279], ["M9", 369.6, 283], ["M9", 431.2, 17], ["M9", 431.2, 21], ["M9", 431.2, 25], ["M9", 431.2, 29], ["M9", 431.2, 33], ["M9", 425.6, 17], ["M9", 425.6, 21], ["M9", 425.6, 25], ["M9", 425.6, 29], ["M9", 425.6, 33], ["M9", 420, 17], ["M9", 420, 21], ["M9", 420, 25], ["M9", 420, 29], ["M9", 420, 33], ["M9", 431.2, 67], ["M9", 431.2, 71], ["M9", 431.2, 75], ["M9", 431.2, 79], ["M9", 431.2, 83], ["M9", 425.6, 67], ["M9", 425.6, 71], ["M9", 425.6, 75], ["M9", 425.6, 79], ["M9", 425.6, 83], ["M9", 420, 67], ["M9", 420, 71], ["M9", 420, 75], ["M9", 420, 79], ["M9", 420, 83], ["M9", 431.2, 117], ["M9", 431.2, 121], ["M9", 431.2, 125], ["M9", 431.2, 129], ["M9", 431.2, 133], ["M9", 425.6, 117], ["M9", 425.6, 121], ["M9", 425.6, 125], ["M9", 425.6, 129], ["M9", 425.6, 133], ["M9", 420, 117], ["M9", 420, 121], ["M9", 420, 125], ["M9", 420, 129], ["M9", 420, 133], ["M9", 431.2, 167], ["M9", 431.2, 171], ["M9", 431.2, 175], ["M9", 431.2, 179], ["M9", 431.2, 183], ["M9", 425.6, 167], ["M9", 425.6, 171], ["M9", 425.6, 175], ["M9", 425.6, 179], ["M9", 425.6, 183], ["M9", 420, 167], ["M9", 420, 171], ["M9", 420, 175], ["M9", 420, 179], ["M9", 420, 183], ["M9", 431.2, 217], ["M9", 431.2, 221], ["M9", 431.2, 225], ["M9", 431.2, 229], ["M9", 431.2, 233], ["M9", 425.6, 217], ["M9", 425.6, 221], ["M9", 425.6, 225], ["M9", 425.6, 229], ["M9", 425.6, 233], ["M9", 420, 217], ["M9", 420, 221], ["M9", 420, 225], ["M9", 420, 229], ["M9", 420, 233], ["M9", 431.2, 267], ["M9", 431.2, 271], ["M9", 431.2, 275], ["M9", 431.2, 279], ["M9", 431.2, 283], ["M9", 425.6, 267], ["M9", 425.6, 271], ["M9", 425.6, 275], ["M9", 425.6, 279], ["M9", 425.6, 283], ["M9", 420, 267], ["M9", 420, 271], ["M9", 420, 275], ["M9", 420, 279], ["M9", 420, 283], ["M9", 481.6, 17], ["M9", 481.6, 21], ["M9", 481.6, 25], ["M9", 481.6, 29], ["M9", 481.6, 33], ["M9", 476, 17], ["M9", 476, 21], ["M9", 476, 25], ["M9", 476, 29], ["M9", 476, 33], ["M9", 470.4, 17], ["M9", 470.4, 21], ["M9", 470.4, 25], ["M9", 470.4, 29], ["M9", 470.4, 33], ["M9", 481.6, 67], ["M9", 481.6, 71], ["M9", 481.6, 75], ["M9", 481.6, 79], ["M9", 481.6, 83], ["M9", 476, 67], ["M9", 476, 71], ["M9", 476, 75], ["M9", 476, 79], ["M9", 476, 83], ["M9", 470.4, 67], ["M9", 470.4, 71], ["M9", 470.4, 75], ["M9", 470.4, 79], ["M9", 470.4, 83], ["M9", 481.6, 117], ["M9", 481.6, 121], ["M9", 481.6, 125], ["M9", 481.6, 129], ["M9", 481.6, 133], ["M9", 476, 117], ["M9", 476, 121], ["M9", 476, 125], ["M9", 476, 129], ["M9", 476, 133], ["M9", 470.4, 117], ["M9", 470.4, 121], ["M9", 470.4, 125], ["M9", 470.4, 129], ["M9", 470.4, 133], ["M9", 481.6, 167], ["M9", 481.6, 171], ["M9", 481.6, 175], ["M9", 481.6, 179], ["M9", 481.6, 183], ["M9", 476, 167], ["M9", 476, 171], ["M9", 476, 175], ["M9", 476, 179], ["M9", 476, 183], ["M9", 470.4, 167], ["M9", 470.4, 171], ["M9", 470.4, 175], ["M9", 470.4, 179], ["M9", 470.4, 183], ["M9", 481.6, 217], ["M9", 481.6, 221], ["M9", 481.6, 225], ["M9", 481.6, 229], ["M9", 481.6, 233], ["M9", 476, 217], ["M9", 476, 221], ["M9", 476, 225], ["M9", 476, 229], ["M9", 476, 233], ["M9", 470.4, 217], ["M9", 470.4, 221], ["M9", 470.4, 225], ["M9", 470.4, 229], ["M9", 470.4, 233], ["M9", 481.6, 267], ["M9", 481.6, 271], ["M9", 481.6, 275], ["M9", 481.6, 279], ["M9", 481.6, 283], ["M9", 476, 267], ["M9", 476, 271], ["M9", 476, 275], ["M9", 476, 279], ["M9", 476, 283], ["M9", 470.4, 267], ["M9", 470.4, 271], ["M9", 470.4, 275], ["M9", 470.4, 279], ["M9", 470.4, 283], ["M9", 532, 17], ["M9", 532, 21], ["M9", 532, 25], ["M9", 532, 29], ["M9", 532, 33], ["M9", 526.4, 17], ["M9", 526.4, 21], ["M9", 526.4, 25], ["M9", 526.4, 29], ["M9", 526.4, 33], ["M9", 520.8, 17], ["M9", 520.8, 21], ["M9", 520.8, 25], ["M9", 520.8, 29], ["M9", 520.8, 33], ["M9", 532, 67], ["M9", 532, 71], ["M9", 532, 75], ["M9", 532, 79], ["M9", 532, 83], ["M9", 526.4, 67], ["M9", 526.4, 71], ["M9", 526.4, 75], ["M9", 526.4, 79], ["M9", 526.4, 83], ["M9", 520.8, 67], ["M9", 520.8, 71], ["M9", 520.8, 75], ["M9", 520.8, 79], ["M9", 520.8, 83], ["M9", 532, 117], ["M9", 532, 121], ["M9", 532, 125], ["M9", 532, 129], ["M9", 532, 133], ["M9", 526.4, 117], ["M9", 526.4, 121], ["M9", 526.4, 125], ["M9", 526.4, 129], ["M9", 526.4, 133], ["M9", 520.8, 117], ["M9", 520.8, 121], ["M9", 520.8, 125], ["M9", 520.8, 129], ["M9", 520.8, 133], ["M9", 532, 167], ["M9", 532, 171], ["M9", 532, 175], ["M9", 532, 179], ["M9", 532, 183], ["M9", 526.4, 167], ["M9", 526.4, 171], ["M9", 526.4, 175], ["M9", 526.4, 179], ["M9", 526.4, 183], ["M9", 520.8, 167], ["M9", 520.8, 171], ["M9", 520.8, 175], ["M9", 520.8, 179], ["M9", 520.8, 183], ["M9", 532, 217], ["M9", 532, 221], ["M9", 532, 225], ["M9", 532, 229], ["M9", 532, 233], ["M9", 526.4, 217], ["M9", 526.4, 221], ["M9", 526.4, 225], ["M9", 526.4, 229], ["M9", 526.4, 233], ["M9", 520.8, 217], ["M9", 520.8, 221], ["M9", 520.8, 225], ["M9", 520.8, 229], ["M9", 520.8, 233], ["M9", 532, 267], ["M9", 532, 271], ["M9", 532, 275], ["M9", 532, 279], ["M9", 532, 283], ["M9", 526.4, 267], ["M9", 526.4, 271], ["M9", 526.4, 275], ["M9", 526.4, 279], ["M9", 526.4, 283], ["M9", 520.8, 267], ["M9", 520.8, 271], ["M9", 520.8, 275], ["M9", 520.8, 279], ["M9", 520.8, 283], ["M9", 582.4, 17], ["M9", 582.4, 21], ["M9", 582.4, 25], ["M9", 582.4, 29], ["M9", 582.4, 33], ["M9", 576.8, 17], ["M9", 576.8, 21], ["M9", 576.8, 25], ["M9", 576.8, 29], ["M9", 576.8, 33], ["M9", 571.2, 17], ["M9", 571.2, 21], ["M9", 571.2, 25], ["M9", 571.2, 29], ["M9", 571.2, 33], ["M9", 582.4, 67], ["M9", 582.4, 71], ["M9", 582.4, 75], ["M9", 582.4, 79], ["M9", 582.4, 83], ["M9", 576.8, 67], ["M9", 576.8, 71], ["M9", 576.8, 75], ["M9", 576.8, 79], ["M9", 576.8, 83], ["M9", 571.2, 67], ["M9", 571.2, 71], ["M9", 571.2, 75], ["M9", 571.2, 79], ["M9", 571.2, 83], ["M9", 582.4, 117], ["M9", 582.4, 121], ["M9", 582.4, 125], ["M9", 582.4, 129], ["M9", 582.4, 133], ["M9", 576.8, 117], ["M9", 576.8, 121], ["M9", 576.8, 125], ["M9", 576.8, 129], ["M9", 576.8, 133], ["M9", 571.2, 117], ["M9", 571.2, 121], ["M9", 571.2, 125], ["M9", 571.2, 129], ["M9", 571.2, 133], ["M9", 582.4, 167], ["M9", 582.4, 171], ["M9", 582.4, 175], ["M9", 582.4, 179], ["M9", 582.4, 183], ["M9", 576.8, 167], ["M9", 576.8, 171], ["M9", 576.8, 175], ["M9", 576.8, 179], ["M9", 576.8, 183], ["M9", 571.2, 167], ["M9", 571.2, 171], ["M9", 571.2, 175], ["M9", 571.2, 179], ["M9", 571.2, 183], ["M9", 582.4, 217], ["M9", 582.4, 221], ["M9", 582.4, 225], ["M9", 582.4, 229], ["M9", 582.4, 233], ["M9", 576.8, 217], ["M9", 576.8, 221], ["M9", 576.8, 225], ["M9", 576.8, 229], ["M9", 576.8, 233], ["M9", 571.2, 217], ["M9", 571.2, 221], ["M9", 571.2, 225], ["M9", 571.2, 229], ["M9", 571.2, 233], ["M9", 582.4, 267], ["M9", 582.4, 271], ["M9", 582.4, 275], ["M9", 582.4, 279], ["M9", 582.4, 283], ["M9", 576.8, 267], ["M9", 576.8, 271], ["M9", 576.8, 275], ["M9", 576.8, 279], ["M9", 576.8, 283], ["M9", 571.2, 267], ["M9", 571.2, 271], ["M9", 571.2, 275], ["M9", 571.2, 279], ["M9", 571.2, 283]]
sources.VSS = [["M9", 53.2, 42], ["M9", 53.2, 46], ["M9", 53.2, 50], ["M9", 53.2, 54], ["M9", 53.2, 58], ["M9", 47.6, 42], ["M9", 47.6, 46], ["M9", 47.6, 50], ["M9", 47.6, 54], ["M9", 47.6, 58], ["M9", 42, 42], ["M9", 42, 46], ["M9", 42, 50], ["M9", 42, 54], ["M9", 42, 58], ["M9", 53.2, 92], ["M9", 53.2, 96], ["M9", 53.2, 100], ["M9", 53.2, 104], ["M9", 53.2, 108], ["M9", 47.6, 92], ["M9", 47.6, 96], ["M9", 47.6, 100], ["M9", 47.6, 104], ["M9", 47.6, 108], ["M9", 42, 92], ["M9", 42, 96], ["M9", 42, 100], ["M9", 42, 104], ["M9", 42, 108], ["M9", 53.2, 142], ["M9", 53.2, 146], ["M9", 53.2, 150], ["M9", 53.2, 154], ["M9", 53.2, 158], ["M9", 47.6, 142], ["M9", 47.6, 146], ["M9", 47.6, 150], ["M9", 47.6, 154], ["M9", 47.6, 158], ["M9", 42, 142], ["M9", 42, 146], ["M9", 42, 150], ["M9", 42, 154], ["M9", 42, 158], ["M9", 53.2, 192], ["M9", 53.2, 196], ["M9", 53.2, 200], ["M9", 53.2, 204], ["M9", 53.2, 208], ["M9", 47.6, 192], ["M9", 47.6, 196], ["M9", 47.6, 200], ["M9", 47.6, 204], ["M9", 47.6, 208], ["M9", 42, 192], ["M9", 42, 196], ["M9", 42, 200], ["M9", 42, 204], ["M9", 42, 208], ["M9", 53.2, 242], ["M9", 53.2, 246], ["M9", 53.2, 250], ["M9", 53.2, 254], ["M9", 53.2, 258], ["M9", 47.6, 242], ["M9", 47.6, 246], ["M9", 47.6, 250], ["M9", 47.6, 254], ["M9", 47.6, 258], ["M9", 42, 242], ["M9", 42, 246], ["M9", 42, 250], ["M9", 42, 254], ["M9", 42, 258], ["M9", 53.2, 292], ["M9", 53.2, 296], ["M9", 53.2, 300], ["M9", 53.2, 304], ["M9", 53.2, 308], ["M9", 47.6, 292], ["M9", 47.6, 296], ["M9", 47.6, 300], ["M9", 47.6, 304], ["M9", 47.6, 308], ["M9", 42, 292], ["M9", 42, 296], ["M9", 42, 300], ["M9", 42, 304], ["M9", 42, 308], ["M9", 103.6, 42], ["M9", 103.6, 46], ["M9", 103.6, 50], ["M9", 103.6, 54], ["M9", 103.6, 58], ["M9", 98, 42], ["M9", 98, 46], ["M9", 98, 50], ["M9", 98, 54], ["M9", 98, 58], ["M9", 92.4, 42], ["M9", 92.4, 46], ["M9", 92.4, 50], ["M9", 92.4, 54], ["M9", 92.4, 58], ["M9", 103.6, 92], ["M9", 103.6, 96], ["M9", 103.6, 100], ["M9", 103.6, 104], ["M9", 103.6, 108], ["M9", 98, 92], ["M9", 98, 96], ["M9", 98, 100], ["M9", 98, 104], ["M9", 98, 108], ["M9", 92.4, 92], ["M9", 92.4, 96], ["M9", 92.4, 100], ["M9", 92.4, 104], ["M9", 92.4, 108], ["M9", 103.6, 142], ["M9", 103.6, 146], ["M9", 103.6, 150], ["M9", 103.6, 154], ["M9", 103.6, 158], ["M9", 98, 142], ["M9", 98, 146], ["M9", 98, 150], ["M9", 98, 154], ["M9", 98, 158], ["M9", 92.4, 142], ["M9", 92.4, 146], ["M9", 92.4, 150], ["M9", 92.4, 154], ["M9", 92.4, 158], ["M9", 103.6, 192], ["M9", 103.6, 196], ["M9", 103.6, 200], ["M9", 103.6, 204], ["M9", 103.6, 208], ["M9", 98, 192], ["M9", 98, 196], ["M9", 98, 200], ["M9", 98, 204], ["M9", 98, 208], ["M9", 92.4, 192], ["M9", 92.4, 196], ["M9", 92.4, 200], ["M9", 92.4, 204], ["M9", 92.4, 208], ["M9", 103.6, 242], ["M9", 103.6, 246], ["M9", 103.6, 250], ["M9", 103.6, 254], ["M9", 103.6, 258], ["M9", 98, 242], ["M9", 98, 246], ["M9", 98, 250], ["M9", 98, 254], ["M9", 98, 258], ["M9", 92.4, 242], ["M9", 92.4, 246], ["M9", 92.4, 250], ["M9", 92.4, 254], ["M9", 92.4, 258], ["M9", 103.6, 292], ["M9", 103.6, 296], ["M9", 103.6, 300], ["M9", 103.6, 304], ["M9", 103.6, 308], ["M9", 98, 292], ["M9", 98, 296], ["M9", 98, 300], ["M9", 98, 304], ["M9", 98, 308], ["M9", 92.4, 292], ["M9", 92.4, 296], ["M9", 92.4, 300], ["M9", 92.4, 304], ["M9", 92.4, 308], ["M9", 154, 42], ["M9", 154, 46], ["M9", 154, 50], ["M9", 154, 54], ["M9", 154, 58], ["M9", 148.4, 42], ["M9", 148.4, 46], ["M9", 148.4, 50], ["M9", 148.4, 54], ["M9", 148.4, 58], ["M9", 142.8, 42], ["M9", 142.8, 46], ["M9", 142.8, 50], ["M9", 142.8, 54], ["M9", 142.8, 58], ["M9", 154, 92], ["M9", 154, 96], ["M9", 154, 100], ["M9", 154, 104], ["M9", 154, 108], ["M9", 148.4, 92], ["M9", 148.4, 96], ["M9", 148.4, 100], ["M9", 148.4, 104], ["M9", 148.4, 108], ["M9", 142.8, 92], ["M9", 142.8, 96], ["M9", 142.8, 100], ["M9", 142.8, 104], ["M9", 142.8, 108], ["M9", 154, 142], ["M9", 154, 146], ["M9", 154, 150], ["M9", 154, 154], ["M9", 154, 158], ["M9", 148.4, 142], ["M9", 148.4, 146], ["M9", 148.4, 150], ["M9", 148.4, 154], ["M9", 148.4, 158], ["M9", 142.8, 142], ["M9", 142.8, 146], ["M9", 142.8, 150], ["M9", 142.8, 154], ["M9", 142.8, 158], ["M9", 154, 192], ["M9", 154, 196], ["M9", 154, 200], ["M9", 154, 204], ["M9", 154, 208], ["M9", 148.4, 192], ["M9", 148.4, 196], ["M9", 148.4, 200], ["M9", 148.4, 204], ["M9", 148.4, 208], ["M9", 142.8, 192], ["M9", 142.8, 196], ["M9", 142.8, 200], ["M9", 142.8, 204], ["M9", 142.8, 208], ["M9", 154, 242], ["M9", 154, 246], ["M9", 154, 250], ["M9", 154, 254], ["M9", 154, 258], ["M9", 148.4, 242], ["M9", 148.4, 246], ["M9", 148.4, 250], ["M9", 148.4, 254], ["M9", 148.4, 258], ["M9", 142.8, 242], ["M9", 142.8, 246], ["M9", 142.8, 250], ["M9", 142.8, 254], ["M9", 142.8, 258], ["M9", 154, 292], ["M9", 154, 296], ["M9", 154, 300], ["M9", 154, 304], ["M9", 154, 308], ["M9", 148.4, 292], ["M9", 148.4, 296], ["M9", 148.4, 300], ["M9", 148.4, 304], ["M9", 148.4, 308], ["M9", 142.8, 292], ["M9", 142.8, 296], ["M9", 142.8, 300], ["M9", 142.8, 304], ["M9", 142.8, 308], ["M9", 204.4, 42], ["M9", 204.4, 46], ["M9", 204.4, 50], ["M9", 204.4, 54], ["M9", 204.4, 58], ["M9", 198.8, 42], ["M9", 198.8, 46], ["M9", 198.8, 50], ["M9", 198.8, 54], ["M9", 198.8, 58], ["M9", 193.2, 42], ["M9", 193.2, 46], ["M9", 193.2, 50], ["M9", 193.2, 54], ["M9", 193.2, 58], ["M9", 204.4, 92], ["M9", 204.4, 96], ["M9", 204.4, 100], ["M9", 204.4, 104], ["M9", 204.4, 108], ["M9", 198.8, 92], ["M9", 198.8, 96], ["M9", 198.8, 100], ["M9", 198.8, 104], ["M9", 198.8, 108], ["M9", 193.2, 92], ["M9", 193.2, 96], ["M9", 193.2, 100], ["M9", 193.2, 104], ["M9", 193.2, 108], ["M9", 204.4, 142], ["M9", 204.4, 146], ["M9", 204.4, 150], ["M9", 204.4, 154], ["M9", 204.4, 158], ["M9", 198.8, 142], ["M9", 198.8, 146], ["M9", 198.8, 150], ["M9", 198.8, 154], ["M9", 198.8, 158], ["M9", 193.2, 142], ["M9", 193.2, 146], ["M9", 193.2, 150], ["M9", 193.2, 154], ["M9", 193.2, 158], ["M9", 204.4, 192], ["M9", 204.4, 196], ["M9", 204.4, 200], ["M9", 204.4, 204], ["M9", 204.4, 208], ["M9", 198.8, 192], ["M9", 198.8, 196], ["M9", 198.8, 200], ["M9", 198.8, 204], ["M9", 198.8, 208], ["M9", 193.2, 192], ["M9", 193.2, 196], ["M9", 193.2, 200], ["M9", 193.2, 204], ["M9", 193.2, 208], ["M9", 204.4, 242], ["M9", 204.4, 246], ["M9", 204.4, 250], ["M9", 204.4, 254], ["M9", 204.4, 258], ["M9", 198.8, 242], ["M9", 198.8, 246], ["M9", 198.8, 250], ["M9", 198.8, 254], ["M9", 198.8, 258], ["M9", 193.2, 242], ["M9", 193.2, 246], ["M9", 193.2, 250], ["M9", 193.2, 254], ["M9", 193.2, 258], ["M9", 204.4, 292], ["M9", 204.4, 296], ["M9", 204.4, 300], ["M9", 204.4, 304], ["M9", 204.4, 308], ["M9", 198.8, 292], ["M9", 198.8, 296], ["M9", 198.8, 300], ["M9", 198.8, 304], ["M9", 198.8, 308], ["M9", 193.2, 292], ["M9", 193.2, 296], ["M9", 193.2, 300], ["M9", 193.2, 304], ["M9", 193.2, 308], ["M9", 254.8, 42], ["M9", 254.8, 46], ["M9", 254.8, 50], ["M9", 254.8, 54], ["M9", 254.8, 58], ["M9", 249.2, 42], ["M9", 249.2, 46], ["M9", 249.2, 50], ["M9", 249.2, 54], ["M9", 249.2, 58], ["M9", 243.6, 42], ["M9", 243.6, 46], ["M9", 243.6, 50], ["M9", 243.6, 54], ["M9", 243.6, 58], ["M9", 254.8, 92], ["M9", 254.8, 96], ["M9", 254.8, 100], ["M9", 254.8, 104], ["M9", 254.8, 108], ["M9", 249.2, 92], ["M9", 249.2, 96], ["M9", 249.2, 100], ["M9", 249.2, 104], ["M9", 249.2, 108], ["M9", 243.6, 92], ["M9", 243.6, 96], ["M9", 243.6, 100], ["M9", 243.6, 104], ["M9", 243.6, 108], ["M9", 254.8, 142], ["M9", 254.8, 146], ["M9", 254.8, 150], ["M9", 254.8, 154], ["M9", 254.8, 158], ["M9", 249.2, 142], ["M9", 249.2, 146], ["M9", 249.2, 150], ["M9", 249.2, 154], ["M9", 249.2, 158], ["M9", 243.6, 142], ["M9", 243.6, 146], ["M9", 243.6, 150], ["M9", 243.6, 154], ["M9", 243.6, 158], ["M9", 254.8, 192], ["M9", 254.8, 196], ["M9", 254.8, 200], ["M9", 254.8, 204], ["M9", 254.8, 208], ["M9", 249.2, 192], ["M9", 249.2, 196], ["M9", 249.2, 200], ["M9", 249.2, 204], ["M9", 249.2, 208], ["M9", 243.6, 192], ["M9", 243.6, 196], ["M9", 243.6, 200], ["M9", 243.6, 204], ["M9", 243.6, 208], ["M9", 254.8, 242], ["M9", 254.8, 246], ["M9", 254.8, 250], ["M9", 254.8, 254], ["M9", 254.8, 258], ["M9", 249.2, 242], ["M9", 249.2, 246], ["M9", 249.2, 250], ["M9", 249.2, 254], ["M9", 249.2, 258], ["M9", 243.6, 242], ["M9", 243.6, 246], ["M9", 243.6, 250], ["M9", 243.6, 254], ["M9", 243.6, 258], ["M9", 254.8, 292], ["M9", 254.8, 296], ["M9", 254.8, 300], ["M9", 254.8, 304], ["M9", 254.8, 308], ["M9", 249.2, 292], ["M9", 249.2, 296], ["M9", 249.2, 300], ["M9", 249.2, 304], ["M9", 249.2, 308], ["M9", 243.6, 292], ["M9", 243.6, 296], ["M9", 243.6, 300], ["M9", 243.6, 304], ["M9", 243.6, 308], ["M9", 305.2, 42], ["M9", 305.2, 46], ["M9", 305.2, 50], ["M9", 305.2, 54], ["M9", 305.2, 58], ["M9", 299.6, 42], ["M9", 299.6, 46], ["M9", 299.6, 50], ["M9", 299.6, 54], ["M9", 299.6, 58], ["M9", 294, 42], ["M9", 294, 46], ["M9", 294, 50], ["M9", 294, 54], ["M9", 294, 58], ["M9", 305.2, 92], ["M9", 305.2, 96], ["M9", 305.2, 100], ["M9", 305.2, 104], ["M9", 305.2, 108], ["M9", 299.6, 92], ["M9", 299.6, 96], ["M9", 299.6, 100], ["M9", 299.6, 104], ["M9", 299.6, 108], ["M9", 294, 92], ["M9", 294, 96], ["M9", 294, 100], ["M9", 294, 104], ["M9", 294, 108], ["M9", 305.2, 142], ["M9", 305.2, 146], ["M9", 305.2, 150], ["M9", 305.2, 154], ["M9", 305.2, 158], ["M9", 299.6, 142], ["M9", 299.6, 146], ["M9", 299.6, 150], ["M9", 299.6, 154], ["M9", 299.6, 158], ["M9", 294, 142], ["M9", 294, 146], ["M9", 294, 150], ["M9", 294, 154], ["M9", 294, 158], ["M9", 305.2, 192], ["M9", 305.2, 196], ["M9", 305.2, 200], ["M9", 305.2, 204], ["M9", 305.2, 208], ["M9", 299.6, 192], ["M9", 299.6, 196], ["M9", 299.6, 200], ["M9", 299.6, 204], ["M9", 299.6, 208], ["M9", 294, 192], ["M9", 294, 196], ["M9", 294, 200], ["M9", 294, 204], ["M9", 294, 208], ["M9", 305.2, 242], ["M9", 305.2, 246], ["M9", 305.2, 250], ["M9", 305.2, 254], ["M9", 305.2, 258], ["M9", 299.6, 242], ["M9", 299.6, 246], ["M9", 299.6, 250], ["M9", 299.6, 254], ["M9", 299.6, 258], ["M9", 294, 242], ["M9", 294, 246], ["M9", 294, 250], ["M9", 294, 254], ["M9", 294, 258], ["M9", 305.2, 292], ["M9", 305.2, 296], ["M9", 305.2, 300], ["M9", 305.2, 304], ["M9", 305.2, 308], ["M9", 299.6, 292], ["M9", 299.6, 296], ["M9", 299.6, 300], ["M9", 299.6, 304], ["M9", 299.6, 308], ["M9", 294, 292], ["M9", 294, 296], ["M9", 294, 300], ["M9", 294, 304], ["M9", 294, 308], ["M9", 355.6, 42], ["M9", 355.6, 46], ["M9", 355.6, 50], ["M9", 355.6, 54], ["M9", 355.6, 58], ["M9", 350, 42], ["M9", 350, 46], ["M9", 350, 50], ["M9", 350, 54], ["M9", 350, 58], ["M9", 344.4, 42], ["M9", 344.4, 46], ["M9", 344.4, 50], ["M9", 344.4, 54], ["M9", 344.4, 58], ["M9", 355.6, 92], ["M9", 355.6, 96], ["M9", 355.6, 100], ["M9", 355.6, 104], ["M9", 355.6, 108], ["M9", 350, 92], ["M9", 350, 96], ["M9", 350, 100], ["M9", 350, 104], ["M9", 350, 108], ["M9", 344.4, 92], ["M9", 344.4, 96], ["M9", 344.4, 100], ["M9", 344.4, 104], ["M9", 344.4, 108], ["M9", 355.6, 142], ["M9", 355.6, 146], ["M9", 355.6, 150], ["M9", 355.6, 154], ["M9", 355.6, 158], ["M9", 350, 142], ["M9", 350, 146], ["M9", 350, 150], ["M9", 350, 154], ["M9", 350, 158], ["M9", 344.4, 142], ["M9", 344.4, 146], ["M9", 344.4, 150], ["M9", 344.4, 154], ["M9", 344.4, 158], ["M9", 355.6, 192], ["M9", 355.6, 196], ["M9", 355.6, 200], ["M9", 355.6, 204], ["M9", 355.6, 208], ["M9", 350, 192], ["M9", 350, 196], ["M9", 350, 200], ["M9", 350, 204], ["M9", 350, 208], ["M9", 344.4, 192], ["M9", 344.4, 196], ["M9", 344.4, 200], ["M9", 344.4, 204], ["M9", 344.4, 208], ["M9", 355.6, 242], ["M9", 355.6, 246], ["M9", 355.6, 250], ["M9", 355.6, 254], ["M9", 355.6, 258], ["M9", 350, 242], ["M9", 350, 246], ["M9", 350, 250], ["M9", 350, 254], ["M9", 350, 258], ["M9", 344.4, 242], ["M9", 344.4, 246], ["M9", 344.4, 250], ["M9", 344.4, 254], ["M9", 344.4, 258], ["M9", 355.6, 292], ["M9", 355.6, 296], ["M9", 355.6, 300], ["M9", 355.6, 304], ["M9", 355.6, 308], ["M9", 350, 292], ["M9", 350, 296], ["M9", 350, 300], ["M9", 350, 304], ["M9", 350, 308], ["M9", 344.4, 292], ["M9", 344.4, 296], ["M9", 344.4, 300], ["M9", 344.4, 304], ["M9", 344.4, 308], ["M9", 406, 42], ["M9", 406, 46], ["M9", 406, 50], ["M9", 406, 54], ["M9", 406, 58], ["M9", 400.4, 42], ["M9", 400.4, 46], ["M9", 400.4, 50], ["M9", 400.4, 54], ["M9", 400.4, 58], ["M9", 394.8, 42], ["M9", 394.8, 46], ["M9", 394.8, 50], ["M9", 394.8, 54], ["M9", 394.8, 58], ["M9", 406, 92], ["M9", 406, 96], ["M9", 406, 100], ["M9", 406, 104], ["M9", 406, 108], ["M9", 400.4, 92], ["M9", 400.4, 96], ["M9", 400.4, 100], ["M9", 400.4, 104], ["M9", 400.4, 108], ["M9", 394.8, 92], ["M9", 394.8, 96], ["M9", 394.8, 100], ["M9", 394.8, 104], ["M9", 394.8, 108], ["M9", 406, 142], ["M9", 406, 146], ["M9", 406, 150], ["M9", 406, 154], ["M9", 406, 158], ["M9", 400.4, 142], ["M9", 400.4, 146], ["M9", 400.4, 150], ["M9", 400.4, 154], ["M9", 400.4, 158], ["M9", 394.8, 142], ["M9", 394.8, 146], ["M9", 394.8, 150], ["M9", 394.8, 154], ["M9", 394.8, 158], ["M9", 406, 192], ["M9", 406, 196], ["M9", 406, 200], ["M9", 406, 204], ["M9", 406, 208], ["M9", 400.4, 192], ["M9", 400.4, 196], ["M9", 400.4, 200], ["M9", 400.4, 204], ["M9", 400.4, 208], ["M9", 394.8, 192], ["M9", 394.8, 196], ["M9", 394.8, 200], ["M9", 394.8, 204], ["M9", 394.8, 208], ["M9", 406, 242], ["M9", 406, 246], ["M9", 406, 250], ["M9", 406, 254], ["M9", 406, 258], ["M9", 400.4, 242], ["M9", 400.4, 246], ["M9", 400.4, 250], ["M9", 400.4, 254], ["M9", 400.4, 258], ["M9", 394.8, 242], ["M9", 394.8, 246], ["M9", 394.8, 250], ["M9", 394.8, 254], ["M9", 394.8, 258], ["M9", 406, 292], ["M9", 406, 296], ["M9", 406, 300], ["M9", 406, 304], ["M9", 406, 308], ["M9", 400.4, 292], ["M9", 400.4, 296], ["M9", 400.4, 300], ["M9", 400.4, 304], ["M9", 400.4, 308], ["M9", 394.8, 292], ["M9", 394.8, 296], ["M9", 394.8, 300], ["M9", 394.8, 304], ["M9", 394.8, 308], ["M9", 456.4, 42], ["M9", 456.4, 46], ["M9", 456.4, 50], ["M9", 456.4, 54], ["M9", 456.4, 58], ["M9", 450.8, 42], ["M9", 450.8, 46], ["M9", 450.8, 50], ["M9", 450.8, 54], ["M9", 450.8, 58], ["M9", 445.2, 42], ["M9", 445.2, 46], ["M9", 445.2, 50], ["M9", 445.2, 54], ["M9", 445.2, 58], ["M9", 456.4, 92], ["M9", 456.4, 96], ["M9", 456.4, 100], ["M9", 456.4, 104], ["M9", 456.4, 108], ["M9", 450.8, 92], ["M9", 450.8, 96], ["M9", 450.8, 100], ["M9", 450.8, 104], ["M9", 450.8, 108], ["M9", 445.2, 92], ["M9", 445.2, 96], ["M9", 445.2, 100], ["M9", 445.2, 104], ["M9", 445.2, 108], ["M9", 456.4, 142], ["M9", 456.4, 146], ["M9", 456.4, 150], ["M9", 456.4, 154], ["M9", 456.4, 158], ["M9", 450.8, 142], ["M9", 450.8, 146], ["M9", 450.8, 150], ["M9", 450.8, 154], ["M9", 450.8, 158], ["M9", 445.2, 142], ["M9", 445.2, 146], ["M9", 445.2, 150], ["M9", 445.2, 154], ["M9", 445.2, 158], ["M9", 456.4, 192], ["M9", 456.4, 196], ["M9", 456.4, 200], ["M9", 456.4, 204], ["M9", 456.4, 208], ["M9", 450.8, 192], ["M9", 450.8, 196], ["M9", 450.8, 200], ["M9", 450.8, 204], ["M9", 450.8, 208], ["M9", 445.2, 192], ["M9", 445.2, 196], ["M9", 445.2, 200], ["M9", 445.2, 204], ["M9", 445.2, 208], ["M9", 456.4, 242], ["M9", 456.4, 246], ["M9", 456.4, 250], ["M9", 456.4, 254], ["M9", 456.4, 258], ["M9", 450.8, 242], ["M9", 450.8, 246], ["M9", 450.8, 250], ["M9", 450.8, 254], ["M9", 450.8, 258], ["M9", 445.2, 242], ["M9", 445.2, 246], ["M9", 445.2, 250], ["M9", 445.2, 254], ["M9", 445.2, 258], ["M9", 456.4, 292], ["M9", 456.4, 296], ["M9", 456.4, 300], ["M9", 456.4, 304], ["M9", 456.4, 308], ["M9", 450.8, 292], ["M9", 450.8, 296], ["M9", 450.8, 300], ["M9", 450.8, 304], ["M9", 450.8, 308], ["M9", 445.2, 292], ["M9", 445.2, 296], ["M9", 445.2, 300], ["M9", 445.2, 304], ["M9", 445.2, 308], ["M9", 506.8, 42], ["M9", 506.8, 46], ["M9", 506.8, 50], ["M9", 506.8, 54], ["M9", 506.8, 58], ["M9", 501.2, 42], ["M9", 501.2, 46], ["M9", 501.2, 50], ["M9", 501.2, 54], ["M9", 501.2, 58], ["M9", 495.6, 42], ["M9", 495.6, 46], ["M9", 495.6, 50], ["M9", 495.6, 54], ["M9", 495.6, 58], ["M9", 506.8, 92], ["M9", 506.8, 96], ["M9", 506.8, 100], ["M9", 506.8, 104], ["M9", 506.8, 108], ["M9", 501.2, 92], ["M9", 501.2, 96], ["M9", 501.2, 100], ["M9", 501.2, 104], ["M9", 501.2, 108], ["M9", 495.6, 92], ["M9", 495.6, 96], ["M9", 495.6, 100], ["M9", 495.6, 104], ["M9", 495.6, 108], ["M9", 506.8, 142], ["M9", 506.8, 146], ["M9", 506.8, 150], ["M9", 506.8, 154], ["M9", 506.8, 158], ["M9", 501.2, 142], ["M9", 501.2, 146], ["M9", 501.2, 150], ["M9", 501.2, 154], ["M9", 501.2, 158], ["M9", 495.6, 142], ["M9", 495.6, 146], ["M9", 495.6, 150], ["M9", 495.6, 154], ["M9", 495.6, 158], ["M9", 506.8, 192], ["M9", 506.8, 196], ["M9", 506.8, 200], ["M9", 506.8, 204], ["M9", 506.8, 208], ["M9", 501.2, 192], ["M9", 501.2, 196], ["M9", 501.2, 200], ["M9", 501.2, 204], ["M9", 501.2, 208], ["M9", 495.6, 192], ["M9", 495.6, 196], ["M9", 495.6, 200], ["M9", 495.6, 204], ["M9", 495.6, 208], ["M9", 506.8, 242], ["M9", 506.8, 246], ["M9", 506.8, 250], ["M9", 506.8, 254], ["M9", 506.8, 258], ["M9", 501.2, 242], ["M9", 501.2, 246], ["M9", 501.2, 250], ["M9", 501.2, 254], ["M9", 501.2, 258], ["M9", 495.6, 242], ["M9", 495.6, 246], ["M9", 495.6, 250], ["M9", 495.6, 254], ["M9", 495.6, 258], ["M9", 506.8, 292], ["M9", 506.8, 296], ["M9", 506.8, 300], ["M9", 506.8, 304], ["M9", 506.8, 308], ["M9", 501.2, 292], ["M9", 501.2, 296], ["M9", 501.2, 300], ["M9", 501.2, 304], ["M9", 501.2, 308], ["M9", 495.6, 292], ["M9", 495.6, 296], ["M9", 495.6, 300], ["M9", 495.6, 304], ["M9", 495.6, 308], ["M9", 557.2, 42], ["M9", 557.2, 46], ["M9", 557.2, 50], ["M9", 557.2, 54], ["M9", 557.2, 58], ["M9", 551.6, 42], ["M9", 551.6, 46], ["M9", 551.6, 50], ["M9", 551.6, 54], ["M9", 551.6, 58], ["M9", 546, 42], ["M9", 546, 46], ["M9", 546, 50], ["M9", 546, 54], ["M9", 546, 58], ["M9", 557.2, 92], ["M9", 557.2, 96], ["M9", 557.2, 100], ["M9", 557.2, 104], ["M9", 557.2, 108], ["M9", 551.6, 92], ["M9", 551.6, 96], ["M9", 551.6, 100], ["M9", 551.6, 104], ["M9", 551.6, 108], ["M9", 546, 92], ["M9", 546, 96], ["M9", 546, 100], ["M9", 546, 104], ["M9", 546, 108], ["M9", 557.2, 142], ["M9", 557.2, 146], ["M9", 557.2, 150], ["M9", 557.2, 154], ["M9", 557.2, 158], ["M9", 551.6, 142], ["M9", 551.6, 146], ["M9", 551.6, 150], ["M9", 551.6, 154], ["M9", 551.6, 158], ["M9", 546, 142], ["M9", 546, 146], ["M9", 546, 150], ["M9", 546, 154], ["M9", 546, 158], ["M9", 557.2, 192], ["M9", 557.2, 196], ["M9", 557.2, 200], ["M9", 557.2, 204], ["M9", 557.2, 208], ["M9", 551.6, 192], ["M9", 551.6, 196], ["M9", 551.6, 200], ["M9", 551.6, 204], ["M9", 551.6, 208], ["M9", 546, 192], ["M9", 546, 196], ["M9", 546, 200], ["M9", 546, 204], ["M9", 546, 208], ["M9", 557.2, 242], ["M9", 557.2, 246], ["M9", 557.2, 250], ["M9", 557.2, 254], ["M9", 557.2, 258], ["M9", 551.6, 242], ["M9", 551.6, 246], ["M9", 551.6, 250], ["M9", 551.6, 254], ["M9", 551.6, 258], ["M9", 546, 242], ["M9", 546, 246], ["M9", 546, 250], ["M9", 546, 254], ["M9", 546, 258], ["M9", 557.2, 292], ["M9", 557.2, 296], ["M9", 557.2, 300], ["M9", 557.2, 304], ["M9", 557.2, 308], ["M9", 551.6, 292], ["M9", 551.6, 296], ["M9", 551.6, 300], ["M9", 551.6, 304], ["M9", 551.6, 308], ["M9", 546, 292], ["M9", 546, 296], ["M9", 546, 300], ["M9", 546, 304], ["M9", 546, 308]]
