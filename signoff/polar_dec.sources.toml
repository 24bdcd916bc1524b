# Supply feed points, written by flow/power_sources.py from the final DEF
[power]
sources.VDD = [["M9", 224.0, 12.151], ["M9", 224.0, 32.151], ["M9", 224.0, 52.151], ["M9", 224.0, 72.151], ["M9", 214.28, 12.151], ["M9", 214.28, 32.151], ["M9", 214.28, 52.151], ["M9", 214.28, 72.151], ["M9", 204.56, 12.151], ["M9", 204.56, 32.151], ["M9", 204.56, 52.151], ["M9", 204.56, 72.151], ["M9", 194.84, 12.151], ["M9", 194.84, 32.151], ["M9", 194.84, 52.151], ["M9", 194.84, 72.151], ["M9", 185.12, 12.151], ["M9", 185.12, 32.151], ["M9", 185.12, 52.151], ["M9", 185.12, 72.151], ["M9", 175.4, 12.151], ["M9", 175.4, 32.151], ["M9", 175.4, 52.151], ["M9", 175.4, 72.151], ["M9", 165.68, 12.151], ["M9", 165.68, 32.151], ["M9", 165.68, 52.151], ["M9", 165.68, 72.151], ["M9", 155.96, 12.151], ["M9", 155.96, 32.151], ["M9", 155.96, 52.151], ["M9", 155.96, 72.151], ["M9", 146.24, 12.151], ["M9", 146.24, 32.151], ["M9", 146.24, 52.151], ["M9", 146.24, 72.151], ["M9", 136.52, 12.151], ["M9", 136.52, 32.151], ["M9", 136.52, 52.151], ["M9", 136.52, 72.151], ["M9", 126.8, 12.151], ["M9", 126.8, 32.151], ["M9", 126.8, 52.151], ["M9", 126.8, 72.151], ["M9", 117.08, 12.151], ["M9", 117.08, 32.151], ["M9", 117.08, 52.151], ["M9", 117.08, 72.151], ["M9", 117.08, 92.151], ["M9", 117.08, 112.151], ["M9", 117.08, 132.151], ["M9", 117.08, 152.151], ["M9", 107.36, 12.151], ["M9", 107.36, 32.151], ["M9", 107.36, 52.151], ["M9", 107.36, 72.151], ["M9", 107.36, 92.151], ["M9", 107.36, 112.151], ["M9", 107.36, 132.151], ["M9", 107.36, 152.151], ["M9", 97.64, 12.151], ["M9", 97.64, 32.151], ["M9", 97.64, 52.151], ["M9", 97.64, 72.151], ["M9", 97.64, 92.151], ["M9", 97.64, 112.151], ["M9", 97.64, 132.151], ["M9", 97.64, 152.151], ["M9", 87.92, 12.151], ["M9", 87.92, 32.151], ["M9", 87.92, 52.151], ["M9", 87.92, 72.151], ["M9", 87.92, 92.151], ["M9", 87.92, 112.151], ["M9", 87.92, 132.151], ["M9", 87.92, 152.151], ["M9", 78.2, 12.151], ["M9", 78.2, 32.151], ["M9", 78.2, 52.151], ["M9", 78.2, 72.151], ["M9", 78.2, 92.151], ["M9", 78.2, 112.151], ["M9", 78.2, 132.151], ["M9", 78.2, 152.151], ["M9", 68.48, 12.151], ["M9", 68.48, 32.151], ["M9", 68.48, 52.151], ["M9", 68.48, 72.151], ["M9", 68.48, 92.151], ["M9", 68.48, 112.151], ["M9", 68.48, 132.151], ["M9", 68.48, 152.151], ["M9", 58.76, 12.151], ["M9", 58.76, 32.151], ["M9", 58.76, 52.151], ["M9", 58.76, 72.151], ["M9", 58.76, 92.151], ["M9", 58.76, 112.151], ["M9", 58.76, 132.151], ["M9", 58.76, 152.151], ["M9", 49.04, 12.151], ["M9", 49.04, 32.151], ["M9", 49.04, 52.151], ["M9", 49.04, 72.151], ["M9", 49.04, 92.151], ["M9", 49.04, 112.151], ["M9", 49.04, 132.151], ["M9", 49.04, 152.151], ["M9", 39.32, 12.151], ["M9", 39.32, 32.151], ["M9", 39.32, 52.151], ["M9", 39.32, 72.151], ["M9", 39.32, 92.151], ["M9", 39.32, 112.151], ["M9", 39.32, 132.151], ["M9", 39.32, 152.151], ["M9", 29.6, 12.151], ["M9", 29.6, 32.151], ["M9", 29.6, 52.151], ["M9", 29.6, 72.151], ["M9", 29.6, 92.151], ["M9", 29.6, 112.151], ["M9", 29.6, 132.151], ["M9", 29.6, 152.151], ["M9", 19.88, 12.151], ["M9", 19.88, 32.151], ["M9", 19.88, 52.151], ["M9", 19.88, 72.151], ["M9", 19.88, 92.151], ["M9", 19.88, 112.151], ["M9", 19.88, 132.151], ["M9", 19.88, 152.151], ["M9", 10.16, 12.151], ["M9", 10.16, 32.151], ["M9", 10.16, 52.151], ["M9", 10.16, 72.151], ["M9", 10.16, 92.151], ["M9", 10.16, 112.151], ["M9", 10.16, 132.151], ["M9", 10.16, 152.151]]
sources.VSS = [["M9", 220.0, 12.151], ["M9", 220.0, 32.151], ["M9", 220.0, 52.151], ["M9", 220.0, 72.151], ["M9", 210.28, 12.151], ["M9", 210.28, 32.151], ["M9", 210.28, 52.151], ["M9", 210.28, 72.151], ["M9", 200.56, 12.151], ["M9", 200.56, 32.151], ["M9", 200.56, 52.151], ["M9", 200.56, 72.151], ["M9", 190.84, 12.151], ["M9", 190.84, 32.151], ["M9", 190.84, 52.151], ["M9", 190.84, 72.151], ["M9", 181.12, 12.151], ["M9", 181.12, 32.151], ["M9", 181.12, 52.151], ["M9", 181.12, 72.151], ["M9", 171.4, 12.151], ["M9", 171.4, 32.151], ["M9", 171.4, 52.151], ["M9", 171.4, 72.151], ["M9", 161.68, 12.151], ["M9", 161.68, 32.151], ["M9", 161.68, 52.151], ["M9", 161.68, 72.151], ["M9", 151.96, 12.151], ["M9", 151.96, 32.151], ["M9", 151.96, 52.151], ["M9", 151.96, 72.151], ["M9", 142.24, 12.151], ["M9", 142.24, 32.151], ["M9", 142.24, 52.151], ["M9", 142.24, 72.151], ["M9", 132.52, 12.151], ["M9", 132.52, 32.151], ["M9", 132.52, 52.151], ["M9", 132.52, 72.151], ["M9", 122.8, 12.151], ["M9", 122.8, 32.151], ["M9", 122.8, 52.151], ["M9", 122.8, 72.151], ["M9", 122.8, 92.151], ["M9", 122.8, 112.151], ["M9", 122.8, 132.151], ["M9", 122.8, 152.151], ["M9", 113.08, 12.151], ["M9", 113.08, 32.151], ["M9", 113.08, 52.151], ["M9", 113.08, 72.151], ["M9", 113.08, 92.151], ["M9", 113.08, 112.151], ["M9", 113.08, 132.151], ["M9", 113.08, 152.151], ["M9", 103.36, 12.151], ["M9", 103.36, 32.151], ["M9", 103.36, 52.151], ["M9", 103.36, 72.151], ["M9", 103.36, 92.151], ["M9", 103.36, 112.151], ["M9", 103.36, 132.151], ["M9", 103.36, 152.151], ["M9", 93.64, 12.151], ["M9", 93.64, 32.151], ["M9", 93.64, 52.151], ["M9", 93.64, 72.151], ["M9", 93.64, 92.151], ["M9", 93.64, 112.151], ["M9", 93.64, 132.151], ["M9", 93.64, 152.151], ["M9", 83.92, 12.151], ["M9", 83.92, 32.151], ["M9", 83.92, 52.151], ["M9", 83.92, 72.151], ["M9", 83.92, 92.151], ["M9", 83.92, 112.151], ["M9", 83.92, 132.151], ["M9", 83.92, 152.151], ["M9", 74.2, 12.151], ["M9", 74.2, 32.151], ["M9", 74.2, 52.151], ["M9", 74.2, 72.151], ["M9", 74.2, 92.151], ["M9", 74.2, 112.151], ["M9", 74.2, 132.151], ["M9", 74.2, 152.151], ["M9", 64.48, 12.151], ["M9", 64.48, 32.151], ["M9", 64.48, 52.151], ["M9", 64.48, 72.151], ["M9", 64.48, 92.151], ["M9", 64.48, 112.151], ["M9", 64.48, 132.151], ["M9", 64.48, 152.151], ["M9", 54.76, 12.151], ["M9", 54.76, 32.151], ["M9", 54.76, 52.151], ["M9", 54.76, 72.151], ["M9", 54.76, 92.151], ["M9", 54.76, 112.151], ["M9", 54.76, 132.151], ["M9", 54.76, 152.151], ["M9", 45.04, 12.151], ["M9", 45.04, 32.151], ["M9", 45.04, 52.151], ["M9", 45.04, 72.151], ["M9", 45.04, 92.151], ["M9", 45.04, 112.151], ["M9", 45.04, 132.151], ["M9", 45.04, 152.151], ["M9", 35.32, 12.151], ["M9", 35.32, 32.151], ["M9", 35.32, 52.151], ["M9", 35.32, 72.151], ["M9", 35.32, 92.151], ["M9", 35.32, 112.151], ["M9", 35.32, 132.151], ["M9", 35.32, 152.151], ["M9", 25.6, 12.151], ["M9", 25.6, 32.151], ["M9", 25.6, 52.151], ["M9", 25.6, 72.151], ["M9", 25.6, 92.151], ["M9", 25.6, 112.151], ["M9", 25.6, 132.151], ["M9", 25.6, 152.151], ["M9", 15.88, 12.151], ["M9", 15.88, 32.151], ["M9", 15.88, 52.151], ["M9", 15.88, 72.151], ["M9", 15.88, 92.151], ["M9", 15.88, 112.151], ["M9", 15.88, 132.151], ["M9", 15.88, 152.151], ["M9", 6.16, 12.151], ["M9", 6.16, 32.151], ["M9", 6.16, 52.151], ["M9", 6.16, 72.151], ["M9", 6.16, 92.151], ["M9", 6.16, 112.151], ["M9", 6.16, 132.151], ["M9", 6.16, 152.151]]
